# TWO-STAGE FLOW
# The first stage sorts its input, so that a new line order gives the same
# output and the second stage is left alone.
TINY := build/tiny

$(TINY)/1_first.txt: $(TINY)/1_first.inputs
	$(call run_stage,tiny,1_first,sort -o $(TINY)/1_first.txt first.txt)
$(TINY)/1_first.inputs: first.txt FORCE
	$(call check_inputs,sort)

$(TINY)/2_second.txt: $(TINY)/2_second.inputs
	$(call run_stage,tiny,2_second,$(if $(FAIL_SECOND),false,sort -o $(TINY)/2_second.txt $(TINY)/1_first.txt second.txt))
$(TINY)/2_second.inputs: $(TINY)/1_first.txt second.txt FORCE
	$(call check_inputs,sort)

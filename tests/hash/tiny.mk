# TWO-STAGE FLOW
# The first stage sorts its input, so that a new line order gives the same
# output and the second stage is left alone. It also writes a view without a
# rule of its own, which the second stage reads as the top reads the
# channel's abstract: a prerequisite only once it exists, and hashed always.
TINY := build/tiny

$(TINY)/1_first.txt: $(TINY)/1_first.inputs
	$(call run_stage,tiny,1_first,sort -o $(TINY)/1_first.txt first.txt && cp $(TINY)/1_first.txt $(TINY)/view.txt)
$(TINY)/1_first.inputs: first.txt FORCE
	$(call check_inputs,sort)

$(TINY)/2_second.txt: $(TINY)/2_second.inputs
	$(call run_stage,tiny,2_second,$(if $(FAIL_SECOND),false,sort -o $(TINY)/2_second.txt $(TINY)/1_first.txt second.txt))
$(TINY)/2_second.inputs: $(TINY)/1_first.txt $(wildcard $(TINY)/view.txt) second.txt FORCE
	$(call check_inputs,sort,$(TINY)/view.txt)

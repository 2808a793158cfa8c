# PROJECT CHECKS
# The targets that sign-off does not measure. Each check prints a PASS or FAIL
# line per item and a count, and fails on any FAIL or on an input it cannot
# read. CHECK_STAGE picks the databases of both levels. At 6_final the checks
# read the parasitics that sign-off extracted, so they run after it. At an
# earlier stage they estimate parasitics from placement.
CHECK_STAGE ?= 6_final
BAD_STAGE ?= 3_place
GDS ?= $(TOP)/6_final.gds
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

check_db = build/$(1)/$(CHECK_STAGE).odb
check_spef = $(if $(filter 6_final,$(CHECK_STAGE)),build/signoff/$(1)/parasitics/CORNER.spef)
SCAN_DATABASES_rdo_channel = $(call check_db,rdo_channel)
SCAN_DATABASES_rdo_top = $(call check_db,rdo_top) $(call check_db,rdo_channel)
FLAT_INPUTS = FLAT_TOP_DB=$(call check_db,rdo_top) FLAT_CHANNEL_DB=$(call check_db,rdo_channel) \
  $(if $(call check_spef,rdo_top),FLAT_TOP_SPEF=$(call check_spef,rdo_top) FLAT_CHANNEL_SPEF=$(call check_spef,rdo_channel))

SCAN_SHIFT := scan-shift-rdo_channel scan-shift-rdo_top
CLOCK_REPORT := clock-report-rdo_channel clock-report-rdo_top
LANE_CAPTURE := lane-capture-rdo_channel lane-capture-rdo_top
OWN_CHECKS := $(SCAN_SHIFT) $(CLOCK_REPORT) $(LANE_CAPTURE) flat-timing tm2-spacing \
  check-floorplan-channel check-floorplan-top

.PHONY: scan-shift clock-report lane-capture flat-timing flat-timing-bad tm2-spacing own-checks own-checks-bad \
  $(OWN_CHECKS)

# Scan shift through every chain, Icarus on the netlist written from the
# database (about a minute for the channel, 8 for the top).
scan-shift: scan-shift-$(or $(LEVEL),rdo_channel)
$(SCAN_SHIFT): scan-shift-%:
	scripts/scan_shift.sh $* $(SCAN_DATABASES_$*)

# clk_core insertion and skew, lane clock insertion, every mode and corner,
# flat at the top (1.5 minutes for the channel, about 10 for the top).
clock-report: clock-report-$(or $(LEVEL),rdo_channel)
clock-report-rdo_channel:
	CLOCK_DB=$(call check_db,rdo_channel) CLOCK_LEVEL=rdo_channel \
	  $(if $(call check_spef,rdo_channel),CLOCK_SPEF=$(call check_spef,rdo_channel)) \
	  $(OPENROAD) scripts/clock_report.tcl
clock-report-rdo_top:
	CLOCK_LEVEL=rdo_top $(FLAT_INPUTS) $(OPENROAD) scripts/clock_report.tcl

# Lane bit spread and margins at each corner, flat at the top (half a minute
# for the channel, 2.5 minutes for the top). The table is
# build/own/lane_capture/LEVEL/lane_capture.rpt.
lane-capture: lane-capture-$(or $(LEVEL),rdo_top)
lane-capture-rdo_channel:
	LANE_DB=$(call check_db,rdo_channel) LANE_LEVEL=rdo_channel \
	  $(if $(call check_spef,rdo_channel),LANE_SPEF=$(call check_spef,rdo_channel)) \
	  $(OPENROAD) scripts/lane_capture.tcl
lane-capture-rdo_top:
	LANE_LEVEL=rdo_top $(FLAT_INPUTS) $(OPENROAD) scripts/lane_capture.tcl

# Worst setup and hold per clock, flat across both levels, and every driver
# that the parasitics leave out, in build/own/flat_timing/parasitics_*.rpt
# (about 6 minutes). The estimate before the clock tree has no clock nets, so
# at 3_place the check fails on every clock driver.
flat-timing:
	$(FLAT_INPUTS) $(OPENROAD) scripts/flat_timing.tcl

# The flat check on a copy of the top's slow SPEF without one timed net. It
# needs sign-off's SPEF, so it runs after sign-off and outside CI (about 3
# minutes).
flat-timing-bad:
	$(FLAT_INPUTS) tests/own/flat_parasitics_bad.sh

# TopMetal2 spacing of wide lines (seconds).
tm2-spacing:
	$(KLAYOUT_PYTHON) scripts/tm2_spacing.py $(GDS)

own-checks: $(OWN_CHECKS)

# Each check must fail on a copy with a planted fault (about 5 minutes).
own-checks-bad:
	tests/own/scan_shift_bad.sh build/rdo_channel/$(BAD_STAGE).odb
	tests/own/clock_report_bad.sh build/rdo_channel/$(BAD_STAGE).odb build/rdo_top/$(BAD_STAGE).odb
	tests/own/lane_capture_bad.sh build/rdo_channel/$(BAD_STAGE).odb
	tests/own/flat_timing_bad.sh build/rdo_top/$(BAD_STAGE).odb build/rdo_channel/$(BAD_STAGE).odb
	tests/own/tm2_spacing_bad.sh

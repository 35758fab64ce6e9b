CHECK_LEVELS := adu_slice adu_queue adu_top

# databases: the stage to check, placement for utilization, and the built clock trees
CHECK_STAGE ?= 4_place
TREE_STAGE ?= 5_cts
$(foreach level,$(CHECK_LEVELS),$(eval CHECK_DATABASE_$(level) ?= build/$(level)/$(CHECK_STAGE).odb))
$(foreach level,$(CHECK_LEVELS),$(eval PLACED_DATABASE_$(level) ?= build/$(level)/4_place.odb))
$(foreach level,$(CHECK_LEVELS),$(eval CLOCK_DATABASE_$(level) ?= build/$(level)/$(TREE_STAGE).odb))
$(foreach level,$(CHECK_LEVELS),$(eval SIGNOFF_REPORT_$(level) ?= build/signoff/$(level)/report.json))

# flat timing reads signoff's final netlists and parasitics; FLAT_SOURCE=final reads the flow's own
# finished netlists and its one extraction for both corners; FLAT_SOURCE=placed writes netlists from
# CHECK_STAGE and times them without parasitics and with ideal clocks
FLAT_SOURCE ?= signoff
ifeq ($(FLAT_SOURCE),placed)
$(foreach level,$(CHECK_LEVELS),$(eval FLAT_NETLIST_$(level) ?= build/checks/netlists/$(level).v))
$(foreach level,$(CHECK_LEVELS),$(eval FLAT_PARASITICS_$(level) ?= none))
FLAT_CLOCK_TREE ?= 0
else ifeq ($(FLAT_SOURCE),final)
$(foreach level,$(CHECK_LEVELS),$(eval FLAT_NETLIST_$(level) ?= build/$(level)/6_final.v))
$(foreach level,$(CHECK_LEVELS),$(eval FLAT_PARASITICS_$(level) ?= build/checks/parasitics/$(level)))
FLAT_CLOCK_TREE ?= 1
else
$(foreach level,$(CHECK_LEVELS),$(eval FLAT_NETLIST_$(level) ?= build/signoff/$(level)/layout/final.v))
$(foreach level,$(CHECK_LEVELS),$(eval FLAT_PARASITICS_$(level) ?= build/signoff/$(level)/parasitics))
FLAT_CLOCK_TREE ?= 1
endif
FLAT_ENVIRONMENT = TOP_NETLIST=$(FLAT_NETLIST_adu_top) SLICE_NETLIST=$(FLAT_NETLIST_adu_slice) \
  QUEUE_NETLIST=$(FLAT_NETLIST_adu_queue) TOP_PARASITICS=$(FLAT_PARASITICS_adu_top) \
  SLICE_PARASITICS=$(FLAT_PARASITICS_adu_slice) QUEUE_PARASITICS=$(FLAT_PARASITICS_adu_queue) \
  CLOCK_TREE_BUILT=$(FLAT_CLOCK_TREE)

MEASURE_ENVIRONMENT = $(foreach level,$(CHECK_LEVELS),DATABASE_$(level)=$(CHECK_DATABASE_$(level)) \
  PLACED_DATABASE_$(level)=$(PLACED_DATABASE_$(level)) CLOCK_DATABASE_$(level)=$(CLOCK_DATABASE_$(level)) \
  REPORT_$(level)=$(SIGNOFF_REPORT_$(level)))

.PHONY: own-checks own-checks-bad check-scan-shift check-xcheck check-flat-timing check-measure
.PHONY: check-scan-shift-bad check-xcheck-bad check-flat-timing-bad check-measure-bad
.PHONY: $(CHECK_LEVELS:%=check-scan-shift-%) check-flat-netlists check-flat-parasitics

# every check runs, whatever an earlier one found
own-checks:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k check-scan-shift check-xcheck check-flat-timing check-measure

# scan shift at 100 MHz through every chain of each level
check-scan-shift: $(CHECK_LEVELS:%=check-scan-shift-%)

$(CHECK_LEVELS:%=check-scan-shift-%): check-scan-shift-%:
	tests/scan_shift/run.sh $* $(CHECK_DATABASE_$*)

# four-state simulation of the RTL through reset
check-xcheck:
	tests/xcheck/run.sh

# flat timing across the hierarchy
check-flat-timing: $(if $(filter placed,$(FLAT_SOURCE)),check-flat-netlists) $(if $(filter final,$(FLAT_SOURCE)),check-flat-parasitics)
	@$(FLAT_ENVIRONMENT) tests/flat_timing/run.sh

check-flat-parasitics:
	@$(foreach level,$(CHECK_LEVELS),mkdir -p build/checks/parasitics/$(level) && \
	  ln -sf $(abspath build/$(level)/6_final.spef) build/checks/parasitics/$(level)/SS.spef && \
	  ln -sf $(abspath build/$(level)/6_final.spef) build/checks/parasitics/$(level)/FF.spef;)

check-flat-netlists:
	@mkdir -p build/checks/netlists
	@$(foreach level,$(CHECK_LEVELS),echo "$(level): netlist from $(CHECK_DATABASE_$(level))"; \
	  DATABASE=$(CHECK_DATABASE_$(level)) NETLIST=$(FLAT_NETLIST_$(level)) openroad -no_init -no_splash -threads 1 -exit \
	  tests/flat_timing/write_netlist.tcl > build/checks/netlists/$(level).log 2>&1 || { tail -n 5 build/checks/netlists/$(level).log; exit 1; };)

# targets of the specification that signoff does not measure
check-measure:
	@$(MEASURE_ENVIRONMENT) tests/measure/run.sh

# each check on a bad input must fail
own-checks-bad:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k check-scan-shift-bad check-xcheck-bad \
	  check-flat-timing-bad check-measure-bad

check-scan-shift-bad:
	@if CASE=tests/cases/scan_shift_inverter.tcl tests/scan_shift/run.sh adu_top $(CHECK_DATABASE_adu_top) \
	  build/checks/scan_shift/adu_top_case; then \
	  echo "scan shift passed a chain with an inverter that its chain list lacks"; exit 1; \
	else \
	  echo "scan shift failed on the added inverter, as it must"; \
	fi

check-xcheck-bad:
	@if tests/xcheck/run.sh rtl/adu_top_core_port.sv tests/cases/xcheck_ready_without_reset.sed; then \
	  echo "xcheck passed a ready register without reset"; exit 1; \
	else \
	  echo "xcheck failed on the ready register without reset, as it must"; \
	fi

check-flat-timing-bad: $(if $(filter placed,$(FLAT_SOURCE)),check-flat-netlists)
	@if $(FLAT_ENVIRONMENT) SLICE_NETLIST=build/checks/missing/adu_slice.v OUT=build/checks/flat_timing_case \
	  tests/flat_timing/run.sh; then \
	  echo "flat timing passed without the slice's netlist"; exit 1; \
	else \
	  echo "flat timing failed without the slice's netlist, as it must"; \
	fi
	@if $(FLAT_ENVIRONMENT) SDC_DIR=tests/cases/flat_timing_tight MODES=func CORNERS=slow OUT=build/checks/flat_timing_case \
	  tests/flat_timing/run.sh; then \
	  echo "flat timing passed 700 ps of setup uncertainty"; exit 1; \
	else \
	  echo "flat timing failed on 700 ps of setup uncertainty, as it must"; \
	fi

check-measure-bad:
	@if $(MEASURE_ENVIRONMENT) CASE=tests/cases/measure_moved_partitions.tcl OUT=build/checks/measure_case \
	  MEASURES="channels pins slvt_share" tests/measure/run.sh; then \
	  echo "the measures passed moved partitions, swapped pins and SLVT cells"; exit 1; \
	else \
	  echo "the measures failed on moved partitions, swapped pins and SLVT cells, as they must"; \
	fi
	@if $(MEASURE_ENVIRONMENT) PLACED_DATABASE_adu_slice=$(CLOCK_DATABASE_adu_slice) OUT=build/checks/measure_case \
	  MEASURES=utilization tests/measure/run.sh; then \
	  echo "utilization passed the slice after its clock tree"; exit 1; \
	else \
	  echo "utilization failed on the slice after its clock tree, as it must"; \
	fi
	@if $(MEASURE_ENVIRONMENT) REPORT_adu_top=tests/cases/ir_drop_top.json REPORT_adu_slice=tests/cases/ir_drop_partition.json \
	  REPORT_adu_queue=tests/cases/ir_drop_partition.json OUT=build/checks/measure_case MEASURES=ir_drop tests/measure/run.sh; then \
	  echo "ir drop passed 1.62% and 0.48%"; exit 1; \
	else \
	  echo "ir drop failed on 1.62% and 0.48%, as it must"; \
	fi
	@if $(MEASURE_ENVIRONMENT) REPORT_adu_slice=tests/cases/top_ir_drop_tenfold.json REPORT_adu_queue=tests/cases/top_ir_drop_tenfold.json \
	  OUT=build/checks/measure_case MEASURES=top_ir_drop tests/measure/run.sh; then \
	  echo "top ir drop passed every partition at ten times the queue partition's power"; exit 1; \
	else \
	  echo "top ir drop failed on every partition at ten times the queue partition's power, as it must"; \
	fi

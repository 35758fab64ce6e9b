FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

LEVEL ?= adu_slice
PARTITIONS := adu_slice adu_queue
STAGES := synth floorplan scan pdn place cts groute route eco eco2 final

YOSYS := yosys -c
OPENROAD := openroad -no_init -no_splash -threads 4 -exit
SIGNATURE := python3 flow/scripts/signature.py
KLAYOUT := klayout -zz
QT_OFFSCREEN := QT_QPA_PLATFORM=offscreen
CELL_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SHARED := flow/platform.tcl flow/common.tcl

# a stage runs with its level and folder in the environment, and its log ends up beside its output
# A stage runs a copy of its Tcl script taken when it starts: OpenROAD reads a script in blocks as
# it goes, so an edit to the script in the tree during a run of several hours would otherwise be
# read halfway.
define run
	@echo "$*: $(3)"
	@$(if $(filter %.tcl,$(2)),cp $(2) build/$*/$(3).tcl &&) LEVEL=$* BUILD_DIR=build/$* \
	  $(1) $(if $(filter %.tcl,$(2)),build/$*/$(3).tcl,$(2)) > build/$*/$(3).log 2>&1 || { tail -n 30 build/$*/$(3).log; exit 1; }
endef

.PHONY: all synth floorplan scan pdn place cts groute route eco eco2 final model check-floorplan check-floorplan-bad early signoff
.PHONY: $(foreach level,$(PARTITIONS),$(addprefix $(level)-,$(STAGES) early check-floorplan))
.DELETE_ON_ERROR:

all: $(addsuffix -place,$(PARTITIONS))

# targets by level and stage
synth: build/$(LEVEL)/1_synth.v
floorplan: build/$(LEVEL)/2_floorplan.odb
scan: build/$(LEVEL)/2_scan.odb
pdn: build/$(LEVEL)/3_pdn.odb
place: build/$(LEVEL)/4_place.odb
cts: build/$(LEVEL)/5_cts.odb
groute: build/$(LEVEL)/5_groute.odb
route: build/$(LEVEL)/5_route.odb
eco: build/$(LEVEL)/5_eco.odb
eco2: build/$(LEVEL)/5_eco2.odb
final: build/$(LEVEL)/6_final.gds

$(addsuffix -synth,$(PARTITIONS)): %-synth: build/%/1_synth.v
$(addsuffix -floorplan,$(PARTITIONS)): %-floorplan: build/%/2_floorplan.odb
$(addsuffix -scan,$(PARTITIONS)): %-scan: build/%/2_scan.odb
$(addsuffix -pdn,$(PARTITIONS)): %-pdn: build/%/3_pdn.odb
$(addsuffix -place,$(PARTITIONS)): %-place: build/%/4_place.odb
$(addsuffix -cts,$(PARTITIONS)): %-cts: build/%/5_cts.odb
$(addsuffix -groute,$(PARTITIONS)): %-groute: build/%/5_groute.odb
$(addsuffix -route,$(PARTITIONS)): %-route: build/%/5_route.odb
$(addsuffix -eco,$(PARTITIONS)): %-eco: build/%/5_eco.odb
$(addsuffix -eco2,$(PARTITIONS)): %-eco2: build/%/5_eco2.odb
$(addsuffix -final,$(PARTITIONS)): %-final: build/%/6_final.gds

# content signatures: each stamp is rewritten only when the content of a stage's inputs changes
$(PARTITIONS:%=build/%/1_synth.sig): build/%/1_synth.sig: FORCE
	@$(SIGNATURE) $@ --files-of designs/$*.json flow/synth.tcl flow/platform.tcl flow/scripts/adu_clock_gate.sv

$(PARTITIONS:%=build/%/2_floorplan.sig): build/%/2_floorplan.sig: build/%/1_synth.v FORCE
	@$(SIGNATURE) $@ $< flow/floorplan.tcl flow/partitions.tcl $(SHARED) flow/$*/settings.tcl flow/$*/macros.tcl flow/$*/pins.tcl constraints/$*.func.sdc

$(PARTITIONS:%=build/%/2_scan.sig): build/%/2_scan.sig: build/%/2_floorplan.odb FORCE
	@$(SIGNATURE) $@ $< flow/scan.tcl $(SHARED) flow/$*/settings.tcl constraints/$*.shift.sdc

$(PARTITIONS:%=build/%/3_pdn.sig): build/%/3_pdn.sig: build/%/2_scan.odb FORCE
	@$(SIGNATURE) $@ $< flow/pdn.tcl $(SHARED) flow/$*/settings.tcl flow/$*/pdn.tcl

$(PARTITIONS:%=build/%/4_place.sig): build/%/4_place.sig: build/%/3_pdn.odb FORCE
	@$(SIGNATURE) $@ $< flow/place.tcl $(SHARED) flow/$*/settings.tcl constraints/$*.func.sdc

$(PARTITIONS:%=build/%/5_cts.sig): build/%/5_cts.sig: build/%/4_place.odb FORCE
	@$(SIGNATURE) $@ $< flow/cts.tcl flow/repair.tcl $(SHARED) flow/$*/settings.tcl constraints/$*.func.sdc

$(PARTITIONS:%=build/%/5_groute.sig): build/%/5_groute.sig: build/%/5_cts.odb FORCE
	@$(SIGNATURE) $@ $< flow/groute.tcl flow/repair.tcl $(SHARED) flow/$*/settings.tcl constraints/$*.func.sdc

$(PARTITIONS:%=build/%/5_route.sig): build/%/5_route.sig: build/%/5_groute.odb FORCE
	@$(SIGNATURE) $@ $< flow/route.tcl $(SHARED) flow/$*/settings.tcl constraints/$*.func.sdc

$(PARTITIONS:%=build/%/5_eco.sig): build/%/5_eco.sig: build/%/5_route.odb FORCE
	@$(SIGNATURE) $@ $< flow/eco.tcl flow/extract.tcl flow/repair.tcl $(SHARED) flow/$*/settings.tcl constraints/$*.func.sdc

$(PARTITIONS:%=build/%/5_eco2.sig): build/%/5_eco2.sig: build/%/5_eco.odb FORCE
	@$(SIGNATURE) $@ $< flow/eco.tcl flow/extract.tcl flow/repair.tcl $(SHARED) flow/$*/settings.tcl constraints/$*.func.sdc

# The finishing stage reads the route stage's database at each partition. Setup, hold and slew are
# repaired on the global routes with the margins that extraction needs, and the ECO stage's reroute
# of the changed nets did not converge at either partition: after every repair the slice's router
# left 9,212, 4,212 and 10,043 markers in its passes, and its round of the input ports' hold alone
# (9 delay cells, 34 nets changed) left 1,151 markers after its first pass and 1,145 partway
# through its second on 2026-12-24, when it was stopped. The rounds stay available as
# make <level>-eco and -eco2.
ECO_LAST_adu_slice := 5_route
ECO_LAST_adu_queue := 5_route

.SECONDEXPANSION:
$(PARTITIONS:%=build/%/6_final.sig): build/%/6_final.sig: build/%/$$(ECO_LAST_$$*).odb FORCE
	@$(SIGNATURE) $@ $< flow/finish.tcl $(SHARED) flow/$*/settings.tcl constraints/$*.func.sdc constraints/$*.shift.sdc

# stages
$(PARTITIONS:%=build/%/1_synth.v): build/%/1_synth.v: build/%/1_synth.sig
	$(call run,$(YOSYS),flow/synth.tcl,1_synth)

$(PARTITIONS:%=build/%/2_floorplan.odb): build/%/2_floorplan.odb: build/%/2_floorplan.sig
	$(call run,$(OPENROAD),flow/floorplan.tcl,2_floorplan)

$(PARTITIONS:%=build/%/2_scan.odb): build/%/2_scan.odb: build/%/2_scan.sig
	$(call run,$(OPENROAD),flow/scan.tcl,2_scan)

$(PARTITIONS:%=build/%/3_pdn.odb): build/%/3_pdn.odb: build/%/3_pdn.sig
	$(call run,$(OPENROAD),flow/pdn.tcl,3_pdn)

$(PARTITIONS:%=build/%/4_place.odb): build/%/4_place.odb: build/%/4_place.sig
	$(call run,$(OPENROAD),flow/place.tcl,4_place)

$(PARTITIONS:%=build/%/5_cts.odb): build/%/5_cts.odb: build/%/5_cts.sig
	$(call run,$(OPENROAD),flow/cts.tcl,5_cts)

$(PARTITIONS:%=build/%/5_groute.odb): build/%/5_groute.odb: build/%/5_groute.sig
	$(call run,$(OPENROAD),flow/groute.tcl,5_groute)

$(PARTITIONS:%=build/%/5_route.odb): build/%/5_route.odb: build/%/5_route.sig
	$(call run,$(OPENROAD),flow/route.tcl,5_route)

# repairs on the routed database, the changed nets routed again, in two rounds: the second
# repairs what the first left on its own wires
$(PARTITIONS:%=build/%/5_eco.odb): build/%/5_eco.odb: build/%/5_eco.sig
	$(call run,ECO_ROUND=1 $(OPENROAD),flow/eco.tcl,5_eco)

$(PARTITIONS:%=build/%/5_eco2.odb): build/%/5_eco2.odb: build/%/5_eco2.sig
	$(call run,ECO_ROUND=2 $(OPENROAD),flow/eco.tcl,5_eco2)

# filled database, DEF, netlist, parasitics, picture and the run-time layer map for the stream
$(PARTITIONS:%=build/%/6_final.odb): build/%/6_final.odb: build/%/6_final.sig
	$(call run,$(QT_OFFSCREEN) FINISH_SOURCE=$(ECO_LAST_$*) $(OPENROAD),flow/finish.tcl,6_final)

# the register files have no layout, so they stay empty cells in the stream
$(PARTITIONS:%=build/%/6_final.gds): build/%/6_final.gds: build/%/6_final.odb
	$(call run,GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -rd design_name=$* -rd in_def=build/$*/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=build/$*/klayout.lyt \
	  -r,$(FLOW_HOME)/util/def2stream.py,6_final_gds)

# floorplan and scan targets of the placed design
check-floorplan: $(LEVEL)-check-floorplan

$(addsuffix -check-floorplan,$(PARTITIONS)): %-check-floorplan: build/%/4_place.odb
	LEVEL=$* SETTINGS=flow/$*/settings.tcl $(OPENROAD) tests/check_floorplan.tcl

# the same check on a settings file with a wrong top layer and a moved pin edge must fail
check-floorplan-bad: build/adu_slice/4_place.odb
	@if LEVEL=adu_slice SETTINGS=tests/cases/adu_slice_wrong_settings.tcl $(OPENROAD) tests/check_floorplan.tcl; then \
	  echo "check_floorplan passed a bad settings file"; exit 1; \
	else \
	  echo "check_floorplan failed on the bad settings file, as it must"; \
	fi

# signoff's early checks on the placed design
early: $(LEVEL)-early

$(addsuffix -early,$(PARTITIONS)): %-early: build/%/4_place.odb
	signoff run signoff/$*.toml --early $< --out build/signoff_early/$*

model:
	$(MAKE) -C model

# every level to GDS, then each level's whole sign-off run and the own checks on the finished
# layouts; every step runs, whatever an earlier one found
SIGNOFF_LEVELS := adu_slice adu_queue adu_top
signoff: adu_slice-final adu_queue-final adu_top-final
	@failed=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml --record || failed=1; \
	done; \
	mkdir -p build/signoff && echo $$failed > build/signoff/failed
	@$(MAKE) --no-print-directory own-checks CHECK_STAGE=6_final TREE_STAGE=6_final; \
	  checks=$$?; exit $$(( checks || $$(cat build/signoff/failed 2>/dev/null || echo 1) ))

FORCE:

-include flow/adu_top/top.mk
include flow/handoff.mk
-include tests/checks.mk

TOP_SETTINGS := flow/adu_top/settings.tcl $(SHARED)
VIEW_CORNERS := slow typical fast

.PHONY: adu_top-synth adu_top-floorplan adu_top-scan adu_top-pdn adu_top-place adu_top-cts adu_top-groute
.PHONY: adu_top-route adu_top-eco adu_top-eco2 adu_top-final
.PHONY: adu_top-sources adu_top-early $(PARTITIONS:%=%-views)

adu_top-synth: build/adu_top/1_synth.v
adu_top-floorplan: build/adu_top/2_floorplan.odb
adu_top-scan: build/adu_top/2_scan.odb
adu_top-pdn: build/adu_top/3_pdn.odb
adu_top-place: build/adu_top/4_place.odb
adu_top-cts: build/adu_top/5_cts.odb
adu_top-groute: build/adu_top/5_groute.odb
adu_top-route: build/adu_top/5_route.odb
adu_top-eco: build/adu_top/5_eco.odb
adu_top-eco2: build/adu_top/5_eco2.odb
adu_top-final: build/adu_top/6_final.gds

# Views of a level from the last stage of its current run, one corner a session, each with the
# clock's arrival at the boundary registers at that corner: the latest stage whose database is no
# older than the one before it, so that a rerun of an early stage replaces views of an older
# placement. The second argument is the session's script, the third any further inputs.
VIEW_STAGES := 2_floorplan 2_scan 3_pdn 4_place 5_cts 5_groute 5_route 5_eco 5_eco2 6_final
view_source = $(shell last=; for stage in $(VIEW_STAGES); do file=build/$(1)/$$stage.odb; \
  if [ -f $$file ] && { [ -z "$$last" ] || [ ! $$file -ot $$last ]; }; then last=$$file; fi; done; echo $$last)

define level_views
build/$(1)/views/$(1).sig: FORCE
	@test -n "$$(call view_source,$(1))" || { echo "$(1): no saved database to take views from"; exit 1; }
	@$$(SIGNATURE) $$@ $$(call view_source,$(1)) $(2) flow/platform.tcl constraints/$(1).func.sdc $(3)

build/$(1)/views/$(1).lef: build/$(1)/views/$(1).sig
	@echo "$(1): views from $$(call view_source,$(1))"
	@PARTITION=$(1) CORNER=none SOURCE=$$(call view_source,$(1)) $$(OPENROAD) $(2) \
	  > build/$(1)/views/abstract.log 2>&1 || { tail -n 30 build/$(1)/views/abstract.log; exit 1; }

build/$(1)/views/$(1)_%.lib: build/$(1)/views/$(1).sig
	@echo "$(1): $$* timing model"
	@PARTITION=$(1) CORNER=$$* SOURCE=$$(call view_source,$(1)) $$(OPENROAD) $(2) \
	  > build/$(1)/views/$$*.log 2>&1 || { tail -n 30 build/$(1)/views/$$*.log; exit 1; }

$(1)-views: build/$(1)/views/$(1).lef $(VIEW_CORNERS:%=build/$(1)/views/$(1)_%.lib)
endef
$(foreach partition,$(PARTITIONS),$(eval $(call level_views,$(partition),flow/adu_top/views.tcl)))

TOP_SLOW_VIEWS := $(foreach partition,$(PARTITIONS),build/$(partition)/views/$(partition)_slow.lib) macros/droop_thermal_sensor_slow.lib
TOP_ABSTRACTS := $(foreach partition,$(PARTITIONS),build/$(partition)/views/$(partition).lef) macros/droop_thermal_sensor.lef
TOP_CORNER_VIEWS := $(foreach corner,slow fast,$(foreach partition,$(PARTITIONS),build/$(partition)/views/$(partition)_$(corner).lib) \
  macros/droop_thermal_sensor_$(corner).lib)

# content signatures of the top's stages
# Up to placement they follow the partitions' abstracts, which carry their pins, and not their
# timing models, which every partition stage rewrites. The timing views only steer synthesis and
# placement; the clock tree and every later stage follow them.
build/adu_top/1_synth.sig: $(TOP_SLOW_VIEWS) $(TOP_ABSTRACTS) FORCE
	@$(SIGNATURE) $@ --files-of designs/adu_top.json flow/adu_top/synth.tcl flow/adu_top/settings.tcl \
	  flow/platform.tcl flow/scripts/adu_clock_gate.sv $(TOP_ABSTRACTS)

build/adu_top/2_floorplan.sig: build/adu_top/1_synth.v $(TOP_ABSTRACTS) FORCE
	@$(SIGNATURE) $@ $< flow/adu_top/floorplan.tcl flow/adu_top/pins.tcl flow/partitions.tcl $(TOP_SETTINGS) \
	  constraints/adu_top.func.sdc $(TOP_ABSTRACTS) build/adu_queue/views/adu_queue.macros

build/adu_top/2_scan.sig: build/adu_top/2_floorplan.odb FORCE
	@$(SIGNATURE) $@ $< flow/adu_top/scan.tcl $(TOP_SETTINGS) constraints/adu_top.shift.sdc

build/adu_top/3_pdn.sig: build/adu_top/2_scan.odb FORCE
	@$(SIGNATURE) $@ $< flow/pdn.tcl flow/adu_top/pdn.tcl $(TOP_SETTINGS)

build/adu_top/4_place.sig: build/adu_top/3_pdn.odb $(TOP_SLOW_VIEWS) FORCE
	@$(SIGNATURE) $@ $< flow/adu_top/place.tcl $(TOP_SETTINGS) constraints/adu_top.func.sdc

# the tree also follows the clock's arrival at each partition's boundary registers, which is written
# with each timing view
TOP_CLOCK_FIGURES := $(foreach corner,slow fast,$(foreach partition,$(PARTITIONS),build/$(partition)/views/$(partition)_$(corner).clock))
build/adu_top/5_cts.sig: build/adu_top/4_place.odb $(TOP_CORNER_VIEWS) FORCE
	@$(SIGNATURE) $@ $< flow/adu_top/cts.tcl flow/repair.tcl $(TOP_SETTINGS) constraints/adu_top.func.sdc $(TOP_CORNER_VIEWS) \
	  $(TOP_CLOCK_FIGURES)

build/adu_top/5_groute.sig: build/adu_top/5_cts.odb $(TOP_CORNER_VIEWS) FORCE
	@$(SIGNATURE) $@ $< flow/adu_top/groute.tcl flow/repair.tcl $(TOP_SETTINGS) constraints/adu_top.func.sdc $(TOP_CORNER_VIEWS)

build/adu_top/5_route.sig: build/adu_top/5_groute.odb $(TOP_CORNER_VIEWS) FORCE
	@$(SIGNATURE) $@ $< flow/route.tcl $(TOP_SETTINGS) constraints/adu_top.func.sdc $(TOP_CORNER_VIEWS)

build/adu_top/5_eco.sig: build/adu_top/5_route.odb $(TOP_CORNER_VIEWS) FORCE
	@$(SIGNATURE) $@ $< flow/eco.tcl flow/extract.tcl flow/repair.tcl $(TOP_SETTINGS) constraints/adu_top.func.sdc $(TOP_CORNER_VIEWS)

build/adu_top/5_eco2.sig: build/adu_top/5_eco.odb $(TOP_CORNER_VIEWS) FORCE
	@$(SIGNATURE) $@ $< flow/eco.tcl flow/extract.tcl flow/repair.tcl $(TOP_SETTINGS) constraints/adu_top.func.sdc $(TOP_CORNER_VIEWS)

# the finishing stage reads the ECO stage's last round, as at the partitions
ECO_LAST_adu_top := 5_eco2
build/adu_top/6_final.sig: build/adu_top/$(ECO_LAST_adu_top).odb $(TOP_CORNER_VIEWS) FORCE
	@$(SIGNATURE) $@ $< flow/finish.tcl $(TOP_SETTINGS) constraints/adu_top.func.sdc $(TOP_CORNER_VIEWS) \
	  $(TOP_ABSTRACTS)

# the top's stages, the grid by the shared stage with the top's own pdn.tcl
build/adu_top/1_synth.v: build/%/1_synth.v: build/%/1_synth.sig
	$(call run,$(YOSYS),flow/adu_top/synth.tcl,1_synth)

build/adu_top/2_floorplan.odb: build/%/2_floorplan.odb: build/%/2_floorplan.sig
	$(call run,$(OPENROAD),flow/adu_top/floorplan.tcl,2_floorplan)

build/adu_top/2_scan.odb: build/%/2_scan.odb: build/%/2_scan.sig
	$(call run,$(OPENROAD),flow/adu_top/scan.tcl,2_scan)

build/adu_top/3_pdn.odb: build/%/3_pdn.odb: build/%/3_pdn.sig
	$(call run,$(OPENROAD),flow/pdn.tcl,3_pdn)

build/adu_top/4_place.odb: build/%/4_place.odb: build/%/4_place.sig
	$(call run,$(OPENROAD),flow/adu_top/place.tcl,4_place)

build/adu_top/5_cts.odb: build/%/5_cts.odb: build/%/5_cts.sig
	$(call run,$(OPENROAD),flow/adu_top/cts.tcl,5_cts)

# the congestion picture needs the GUI's heat map, drawn off screen
build/adu_top/5_groute.odb: build/%/5_groute.odb: build/%/5_groute.sig
	$(call run,$(QT_OFFSCREEN) $(OPENROAD) -gui,flow/adu_top/groute.tcl,5_groute)

build/adu_top/5_route.odb: build/%/5_route.odb: build/%/5_route.sig
	$(call run,$(OPENROAD),flow/route.tcl,5_route)

build/adu_top/5_eco.odb: build/%/5_eco.odb: build/%/5_eco.sig
	$(call run,ECO_ROUND=1 $(OPENROAD),flow/eco.tcl,5_eco)

build/adu_top/5_eco2.odb: build/%/5_eco2.odb: build/%/5_eco2.sig
	$(call run,ECO_ROUND=2 $(OPENROAD),flow/eco.tcl,5_eco2)

build/adu_top/6_final.odb: build/%/6_final.odb: build/%/6_final.sig
	$(call run,$(QT_OFFSCREEN) FINISH_SOURCE=$(ECO_LAST_adu_top) $(OPENROAD),flow/finish.tcl,6_final)

# The partitions' streams fill in their abstracts. The sensor is a black box with no layout, so it
# stays an empty cell, as do the register files inside the partitions.
PARTITION_GDS := $(PARTITIONS:%=build/%/6_final.gds)
build/adu_top/6_final.gds: build/%/6_final.gds: build/%/6_final.odb $(PARTITION_GDS)
	$(call run,GDS_ALLOW_EMPTY='(fake.*|droop_thermal_sensor)$$' $(KLAYOUT) -rd design_name=$* -rd in_def=build/$*/6_final.def \
	  -rd in_files="$(CELL_GDS) $(PARTITION_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=build/$*/klayout.lyt \
	  -r,$(FLOW_HOME)/util/def2stream.py,6_final_gds)

# bump feed points of the grid into the sign-off configuration
adu_top-sources: build/adu_top/3_pdn.odb
	LEVEL=adu_top BUILD_DIR=build/adu_top $(OPENROAD) flow/adu_top/sources.tcl

adu_top-early: build/adu_top/4_place.odb
	signoff run signoff/adu_top.toml --early $< --out build/adu_top/signoff_early

TOP_SETTINGS := flow/adu_top/settings.tcl $(SHARED)
VIEW_CORNERS := slow typical fast

.PHONY: adu_top-synth adu_top-floorplan adu_top-scan adu_top-pdn adu_top-place adu_top-groute
.PHONY: adu_top-sources adu_top-early $(PARTITIONS:%=%-views)

adu_top-synth: build/adu_top/1_synth.v
adu_top-floorplan: build/adu_top/2_floorplan.odb
adu_top-scan: build/adu_top/2_scan.odb
adu_top-pdn: build/adu_top/3_pdn.odb
adu_top-place: build/adu_top/4_place.odb
adu_top-groute: build/adu_top/5_groute.odb

# partition views from the partition's most recently saved database, one corner a session
# A rerun of the partition's floorplan thus replaces views of an older placement.
VIEW_STAGES := 2_floorplan 2_scan 3_pdn 4_place 5_cts 5_route 6_final
view_candidates = $(wildcard $(VIEW_STAGES:%=build/$(1)/%.odb))
view_source = $(if $(call view_candidates,$(1)),$(firstword $(shell ls -t $(call view_candidates,$(1)))))

define partition_views
build/$(1)/views/$(1).sig: FORCE
	@test -n "$$(call view_source,$(1))" || { echo "$(1): no saved database to take views from"; exit 1; }
	@$$(SIGNATURE) $$@ $$(call view_source,$(1)) flow/adu_top/views.tcl flow/platform.tcl constraints/$(1).func.sdc

build/$(1)/views/$(1).lef: build/$(1)/views/$(1).sig
	@echo "$(1): views from $$(call view_source,$(1))"
	@PARTITION=$(1) CORNER=none SOURCE=$$(call view_source,$(1)) $$(OPENROAD) flow/adu_top/views.tcl \
	  > build/$(1)/views/abstract.log 2>&1 || { tail -n 30 build/$(1)/views/abstract.log; exit 1; }

build/$(1)/views/$(1)_%.lib: build/$(1)/views/$(1).sig
	@echo "$(1): $$* timing model"
	@PARTITION=$(1) CORNER=$$* SOURCE=$$(call view_source,$(1)) $$(OPENROAD) flow/adu_top/views.tcl \
	  > build/$(1)/views/$$*.log 2>&1 || { tail -n 30 build/$(1)/views/$$*.log; exit 1; }

$(1)-views: build/$(1)/views/$(1).lef $(VIEW_CORNERS:%=build/$(1)/views/$(1)_%.lib)
endef
$(foreach partition,$(PARTITIONS),$(eval $(call partition_views,$(partition))))

TOP_SLOW_VIEWS := $(foreach partition,$(PARTITIONS),build/$(partition)/views/$(partition)_slow.lib) macros/droop_thermal_sensor_slow.lib
TOP_ABSTRACTS := $(foreach partition,$(PARTITIONS),build/$(partition)/views/$(partition).lef) macros/droop_thermal_sensor.lef

# content signatures of the top's stages
build/adu_top/1_synth.sig: $(TOP_SLOW_VIEWS) FORCE
	@$(SIGNATURE) $@ --files-of designs/adu_top.json flow/adu_top/synth.tcl flow/adu_top/settings.tcl \
	  flow/platform.tcl flow/scripts/adu_clock_gate.sv $(TOP_SLOW_VIEWS)

build/adu_top/2_floorplan.sig: build/adu_top/1_synth.v $(TOP_ABSTRACTS) FORCE
	@$(SIGNATURE) $@ $< flow/adu_top/floorplan.tcl flow/adu_top/pins.tcl flow/partitions.tcl $(TOP_SETTINGS) \
	  constraints/adu_top.func.sdc $(TOP_ABSTRACTS) $(TOP_SLOW_VIEWS) build/adu_queue/views/adu_queue.macros

build/adu_top/2_scan.sig: build/adu_top/2_floorplan.odb FORCE
	@$(SIGNATURE) $@ $< flow/adu_top/scan.tcl $(TOP_SETTINGS) constraints/adu_top.shift.sdc

build/adu_top/3_pdn.sig: build/adu_top/2_scan.odb FORCE
	@$(SIGNATURE) $@ $< flow/pdn.tcl flow/adu_top/pdn.tcl $(TOP_SETTINGS)

build/adu_top/4_place.sig: build/adu_top/3_pdn.odb FORCE
	@$(SIGNATURE) $@ $< flow/adu_top/place.tcl $(TOP_SETTINGS) constraints/adu_top.func.sdc $(TOP_SLOW_VIEWS)

build/adu_top/5_groute.sig: build/adu_top/4_place.odb FORCE
	@$(SIGNATURE) $@ $< flow/adu_top/groute.tcl $(TOP_SETTINGS) constraints/adu_top.func.sdc $(TOP_SLOW_VIEWS)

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

# the congestion picture needs the GUI's heat map, drawn off screen
build/adu_top/5_groute.odb: build/%/5_groute.odb: build/%/5_groute.sig
	$(call run,QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui,flow/adu_top/groute.tcl,5_groute)

# bump feed points of the grid into the sign-off configuration
adu_top-sources: build/adu_top/3_pdn.odb
	LEVEL=adu_top BUILD_DIR=build/adu_top $(OPENROAD) flow/adu_top/sources.tcl

adu_top-early: build/adu_top/4_place.odb
	signoff run signoff/adu_top.toml --early $< --out build/adu_top/signoff_early

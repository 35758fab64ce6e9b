HANDOFF_LEVELS := $(PARTITIONS) adu_top
HANDOFF_MODES := func shift
PINS_FILE ?= doc/adu_top.pins

.PHONY: handoff $(HANDOFF_LEVELS:%=%-handoff) adu_top-views check-pins check-pins-bad

handoff: $(HANDOFF_LEVELS:%=%-handoff)

# the top's views read the partitions' finished ones, so the partitions hand off first
HANDOFF_FIRST_adu_top := $(PARTITIONS:%=%-handoff)

# the top as a block, with its partitions and the sensor as timing models of each corner
TOP_VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(foreach partition,$(PARTITIONS),build/$(partition)/views/$(partition)_$(corner).lib) \
  macros/droop_thermal_sensor_$(corner).lib)
build/adu_top/views/adu_top.sig: $(TOP_VIEW_MODELS)
$(eval $(call level_views,adu_top,flow/handoff/top_views.tcl,flow/adu_top/views.tcl flow/adu_top/settings.tcl $(TOP_VIEW_MODELS)))

# The abstract and the timing models are written by the view rules, which read the newest saved
# database, so they are made only once the level is finished and must then come from 6_final.
# The platform's extraction rules describe one corner, so every corner's SPEF is the finishing
# stage's one extraction.
handoff_copies = $(addprefix build/handoff/$(1)/,$(1).gds $(1).v $(VIEW_CORNERS:%=$(1)_%.spef) $(HANDOFF_MODES:%=$(1).%.sdc))
handoff_views = $(addprefix build/handoff/$(1)/,$(1).lef $(VIEW_CORNERS:%=$(1)_%.lib))

define handoff_level
build/handoff/$(1)/$(1).gds: build/$(1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

build/handoff/$(1)/$(1).v $(VIEW_CORNERS:%=build/handoff/$(1)/$(1)_%.spef): build/$(1)/6_final.odb
	@mkdir -p $$(@D)
	cp build/$(1)/6_final$$(suffix $$@) $$@

build/handoff/$(1)/$(1).%.sdc: constraints/$(1).%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)-handoff: $(HANDOFF_FIRST_$(1)) $(call handoff_copies,$(1))
	@$$(MAKE) --no-print-directory $(1)-views
	@grep -q "  build/$(1)/6_final.odb$$$$" build/$(1)/views/$(1).sig || \
	  { echo "$(1): views not taken from build/$(1)/6_final.odb"; exit 1; }
	cp build/$(1)/views/$(1).lef $(VIEW_CORNERS:%=build/$(1)/views/$(1)_%.lib) build/handoff/$(1)/
	@for file in $(call handoff_copies,$(1)) $(call handoff_views,$(1)); do \
	  test -s $$$$file || { echo "$(1): $$$$file is empty"; exit 1; }; \
	done
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# the top's pins in order along its edges
build/handoff/adu_top/adu_top.pins: build/adu_top/6_final.odb flow/handoff/pins.tcl
	@mkdir -p $(@D)
	@DATABASE=$< PINS=$@ $(OPENROAD) flow/handoff/pins.tcl > build/adu_top/pins.log 2>&1 || \
	  { tail -n 30 build/adu_top/pins.log; exit 1; }

adu_top-handoff: build/handoff/adu_top/adu_top.pins

# the committed pin list against the one written from the finished top
define compare_pins
mkdir -p build/checks; \
if diff -u $(1) build/handoff/adu_top/adu_top.pins > build/checks/pins.diff; then \
  echo "PASS pins: $(1) matches the finished top"; \
else \
  sed -n 3,12p build/checks/pins.diff; \
  echo "FAIL pins: $(1) differs from the pins of build/adu_top/6_final.odb"; exit 1; \
fi
endef

check-pins: build/handoff/adu_top/adu_top.pins
	@$(call compare_pins,$(PINS_FILE))

# the same comparison on a list with two south pins swapped must fail
check-pins-bad: build/handoff/adu_top/adu_top.pins
	@mkdir -p build/checks/pins_case
	@awk 'NR == 3 {held = $$0; next} NR == 4 {print; print held; next} {print}' $< > build/checks/pins_case/adu_top.pins
	@if ( $(call compare_pins,build/checks/pins_case/adu_top.pins) ); then \
	  echo "the pin comparison passed two swapped pins"; exit 1; \
	else \
	  echo "the pin comparison failed on two swapped pins, as it must"; \
	fi

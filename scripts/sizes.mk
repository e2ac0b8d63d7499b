# UNIT SIZES
# Each unit of a level is synthesized on its own with the level's libraries,
# dont-use list and register policy, and the rest of the level is the level
# itself with its units as boxes. A third run synthesizes the level with the
# unit borders kept. The table compares both sums with the flat synthesis of
# the level.
SIZES = $(BUILD)/sizes
LANE_UNITS = trg_rx_capture trg_rx_fifo trg_lane_align trg_crossing_finder trg_preamble_matcher trg_strobe_timer \
  trg_ui_sampler trg_dfe trg_mask_tester trg_lane_regs trg_ring_node
TOP_UNITS = trg_ring_master trg_top_regs trg_strobe_broadcast trg_align_control trg_timestamp trg_trigger_qualifier \
  trg_history_writer trg_readout

# The rest of the top keeps the lane's model, as its flat synthesis does.
UNIT_MACRO_LIBS_$(LANE) =
UNIT_MACRO_LIBS_$(TOP) = $(SRAM_LIB)
REST_MACRO_LIBS_$(LANE) =
REST_MACRO_LIBS_$(TOP) = $(MACRO_LIBS_$(TOP))
REST_BLACKBOXES_$(LANE) = $(LANE_UNITS)
REST_BLACKBOXES_$(TOP) = $(BLACKBOXES_$(TOP)) $(TOP_UNITS)
UNITS_$(LANE) = $(LANE_UNITS)
UNITS_$(TOP) = $(TOP_UNITS)

# The run with kept borders takes the synthesis script behind a wrapper that
# keeps the units.
run_kept_synthesis = $(SYNTHESIS) tools/synth_kept.tcl

# unit_synthesis FOLDER, MODULE, SDC, MACRO LIBS, BLACKBOXES, RTL, KEPT UNITS
unit_synthesis = echo "== $(2) in $(1)" && mkdir -p $(1) && { DESIGN=$(2) SYNTH_DIR=$(1) THREADS=$(THREADS) \
  RTL_FILES="$(6)" SDC_FILE=$(3) SYNTH_LIBS="$(LIBS_SS)" MACRO_LIBS="$(4)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  BLACKBOXES="$(5)" KEEP_UNITS="$(7)" $(if $(7),$(run_kept_synthesis),$(run_synthesis)) > $(1)/synth.log 2>&1 \
  || { echo "FAIL unit_sizes: synthesis of $(2) failed, see $(1)/synth.log"; false; }; }

define unit_level
$(SIZES)/$(1)/%/unit.sha: FORCE
	@$$(STAMP) $$@ tools/synth.tcl tools/flow.mk flow/config.mk scripts/unit_sizes.py $$(RTL_FILES) $$(UNIT_MACRO_LIBS_$(1)) \
	  --text "$$(LIBS_SS) $$(SYNTH_DONT_USE)"

$(SIZES)/$(1)/%/cells.rpt: $(SIZES)/$(1)/%/unit.sha
	@rm -f $$@
	@python3 scripts/unit_sizes.py sdc --module $$* --output $$(@D)/unit.sdc $$(RTL_FILES)
	@$$(call unit_synthesis,$$(@D),$$*,$$(@D)/unit.sdc,$$(UNIT_MACRO_LIBS_$(1)),,$$(RTL_FILES))

$(SIZES)/$(1)/$(1)/unit.sha: FORCE
	@$$(STAMP) $$@ tools/synth.tcl tools/flow.mk flow/config.mk $$(RTL_FILES) $$(SDC_$(1)) $$(SDC_SOURCES_$(1)) $$(REST_MACRO_LIBS_$(1)) \
	  --text "$$(LIBS_SS) $$(SYNTH_DONT_USE) $$(REST_BLACKBOXES_$(1))"

$(SIZES)/$(1)/$(1)/cells.rpt: $(SIZES)/$(1)/$(1)/unit.sha
	@rm -f $$@
	@$$(call unit_synthesis,$$(@D),$(1),$$(SDC_$(1)),$$(REST_MACRO_LIBS_$(1)),$$(REST_BLACKBOXES_$(1)),$$(RTL_FILES))

$(SIZES)/$(1)/kept/unit.sha: FORCE
	@$$(STAMP) $$@ tools/synth.tcl tools/synth_kept.tcl tools/flow.mk flow/config.mk $$(RTL_FILES) $$(SDC_$(1)) $$(SDC_SOURCES_$(1)) $$(MACRO_LIBS_$(1)) \
	  --text "$$(LIBS_SS) $$(SYNTH_DONT_USE) $$(BLACKBOXES_$(1)) $$(UNITS_$(1))"

$(SIZES)/$(1)/kept/cells.rpt: $(SIZES)/$(1)/kept/unit.sha
	@rm -f $$@
	@$$(call unit_synthesis,$$(@D),$(1),$$(SDC_$(1)),$$(MACRO_LIBS_$(1)),$$(BLACKBOXES_$(1)),$$(RTL_FILES),$$(UNITS_$(1)))
endef
$(eval $(call unit_level,$(LANE)))
$(eval $(call unit_level,$(TOP)))

UNIT_REPORTS = $(foreach unit,$(LANE_UNITS) $(LANE) kept,$(SIZES)/$(LANE)/$(unit)/cells.rpt) \
  $(foreach unit,$(TOP_UNITS) $(TOP) kept,$(SIZES)/$(TOP)/$(unit)/cells.rpt)

# unit_table LANE FLAT, TOP FLAT, UNIT FOLDER, OUTPUT
unit_table = rm -f $(4).rst $(4).csv && python3 scripts/unit_sizes.py table --rst $(4).rst --csv $(4).csv \
  --level $(LANE) $(1) $(3)/$(LANE) $(LANE_UNITS) --level $(TOP) $(2) $(3)/$(TOP) $(TOP_UNITS)

.PHONY: unit-sizes unit-sizes-fault unit-sizes-synthesis-fault
unit-sizes: $(UNIT_REPORTS) $(BUILD)/$(LANE)/1_synth.v $(BUILD)/$(TOP)/1_synth.v
	@echo "== unit sizes"
	@$(call unit_table,$(BUILD)/$(LANE)/synth,$(BUILD)/$(TOP)/synth,$(SIZES),$(SIZES)/unit_sizes)

# The bad input is the unit reports with the cell count of the preamble
# matcher taken out.
SIZES_FAULT = $(SIZES)/fault
unit-sizes-fault: unit-sizes
	@rm -rf $(SIZES_FAULT) && mkdir -p $(SIZES_FAULT)
	@cp -r $(SIZES)/$(LANE) $(SIZES)/$(TOP) $(SIZES_FAULT)/
	@sed -i '/ cells$$/d' $(SIZES_FAULT)/$(LANE)/trg_preamble_matcher/cells.rpt
	@! ( $(call unit_table,$(BUILD)/$(LANE)/synth,$(BUILD)/$(TOP)/synth,$(SIZES_FAULT),$(SIZES_FAULT)/unit_sizes) ) \
	  > $(SIZES_FAULT)/check.log 2>&1
	@grep '^FAIL unit_sizes: .*trg_preamble_matcher/cells.rpt has no cell count' $(SIZES_FAULT)/check.log
	@test ! -e $(SIZES_FAULT)/unit_sizes.rst
	@echo "unit-sizes-fault: the missing cell count was found"

# The bad input is the RTL with the end of trg_dfe cut off.
SYNTHESIS_FAULT = $(SIZES)/synthesis_fault
unit-sizes-synthesis-fault:
	@rm -rf $(SYNTHESIS_FAULT) && mkdir -p $(SYNTHESIS_FAULT)/rtl
	@cp $(RTL_FILES) $(SYNTHESIS_FAULT)/rtl/
	@sed -i '/^endmodule/d' $(SYNTHESIS_FAULT)/rtl/trg_dfe.sv
	@! cmp -s rtl/trg_dfe.sv $(SYNTHESIS_FAULT)/rtl/trg_dfe.sv
	@python3 scripts/unit_sizes.py sdc --module trg_dfe --output $(SYNTHESIS_FAULT)/unit.sdc $(RTL_FILES)
	@! ( $(call unit_synthesis,$(SYNTHESIS_FAULT)/trg_dfe,trg_dfe,$(SYNTHESIS_FAULT)/unit.sdc,,,\
	  $(patsubst rtl/%,$(SYNTHESIS_FAULT)/rtl/%,$(RTL_FILES)),) ) > $(SYNTHESIS_FAULT)/check.log 2>&1
	@grep '^FAIL unit_sizes: synthesis of trg_dfe failed' $(SYNTHESIS_FAULT)/check.log
	@echo "unit-sizes-synthesis-fault: the broken synthesis was found"

# ROUTED SIZES
# The routed cells of each level, split into those that synthesis gave and
# those that the layout added.
routed_sizes = python3 scripts/unit_sizes.py routed --level $(LANE) $(BUILD)/$(LANE)/synth $(1) \
  --level $(TOP) $(BUILD)/$(TOP)/synth $(2) --output $(3)

.PHONY: routed-sizes routed-sizes-fault
routed-sizes: $(BUILD)/$(LANE)/6_final.def $(BUILD)/$(TOP)/6_final.def
	@echo "== routed sizes"
	@mkdir -p $(SIZES) && rm -f $(SIZES)/routed_sizes.txt
	@$(call routed_sizes,$(BUILD)/$(LANE)/6_final.def,$(BUILD)/$(TOP)/6_final.def,$(SIZES)/routed_sizes.txt)

# The bad input is the routed lane with one hold buffer left out of its
# component list.
ROUTED_FAULT = $(SIZES)/routed_fault
routed-sizes-fault: $(BUILD)/$(LANE)/6_final.def $(BUILD)/$(TOP)/6_final.def
	@rm -rf $(ROUTED_FAULT) && mkdir -p $(ROUTED_FAULT)
	@awk '!done && /^ *- hold[0-9]+ / { done = 1; next } 1' $(BUILD)/$(LANE)/6_final.def > $(ROUTED_FAULT)/$(LANE).def
	@! cmp -s $(BUILD)/$(LANE)/6_final.def $(ROUTED_FAULT)/$(LANE).def
	@! $(call routed_sizes,$(ROUTED_FAULT)/$(LANE).def,$(BUILD)/$(TOP)/6_final.def,$(ROUTED_FAULT)/routed_sizes.txt) \
	  > $(ROUTED_FAULT)/check.log 2>&1
	@grep '^FAIL unit_sizes: .*$(LANE).def: [0-9]* components read, [0-9]* declared' $(ROUTED_FAULT)/check.log
	@test ! -e $(ROUTED_FAULT)/routed_sizes.txt
	@echo "routed-sizes-fault: the missing component was found"

# ROUTED AREA
# The routed cells of the released levels (spare cells and closing repair
# included) by unit and by kind, in cells and in area. The units are given by
# their instance names.
AREA_LANE_DEF = $(RELEASE_RESULTS)/$(LANE)/6_final.def
AREA_TOP_DEF = $(RELEASE_RESULTS)/$(TOP)/6_final.def
AREA_LEFS = $(CELL_LEFS) $(RELEASE_LANE_VIEWS)/$(LANE).lef $(SRAM_LEF)
LANE_UNIT_INSTANCES = u_capture u_fifo u_align u_crossing u_preamble u_strobe_timer u_ui_sampler u_dfe \
  u_mask_tester u_regs u_ring_node
TOP_UNIT_INSTANCES = u_ring_master u_regs u_strobe u_align u_timestamp u_qualifier u_history u_readout

routed_area = python3 scripts/unit_sizes.py area --lef $(AREA_LEFS) \
  --level $(LANE) $(BUILD)/$(LANE)/synth $(1) $(LANE_UNIT_INSTANCES) \
  --level $(TOP) $(BUILD)/$(TOP)/synth $(2) $(TOP_UNIT_INSTANCES) --rst $(3).rst --csv $(3).csv

.PHONY: routed-area routed-area-fault
routed-area: $(AREA_LANE_DEF) $(AREA_TOP_DEF) $(AREA_LEFS)
	@echo "== routed area"
	@mkdir -p $(SIZES) && rm -f $(SIZES)/routed_area.rst $(SIZES)/routed_area.csv
	@$(call routed_area,$(AREA_LANE_DEF),$(AREA_TOP_DEF),$(SIZES)/routed_area)

# The bad input is the routed lane with the master of one hold buffer
# renamed to a cell that no LEF holds.
AREA_FAULT = $(SIZES)/area_fault
routed-area-fault: $(AREA_LANE_DEF) $(AREA_TOP_DEF) $(AREA_LEFS)
	@rm -rf $(AREA_FAULT) && mkdir -p $(AREA_FAULT)
	@awk '!done && /^ *- hold[0-9]+ / { sub(/ [A-Za-z0-9]+_ASAP7_75t_[A-Z]+ /, " BUFx7_ASAP7_75t_L "); done = 1 } 1' \
	  $(AREA_LANE_DEF) > $(AREA_FAULT)/$(LANE).def
	@! cmp -s $(AREA_LANE_DEF) $(AREA_FAULT)/$(LANE).def
	@! $(call routed_area,$(AREA_FAULT)/$(LANE).def,$(AREA_TOP_DEF),$(AREA_FAULT)/routed_area) \
	  > $(AREA_FAULT)/check.log 2>&1
	@grep '^FAIL unit_sizes: .*$(LANE).def:[0-9]*: hold[0-9]* is a BUFx7_ASAP7_75t_L, which is in none of the LEFs' \
	  $(AREA_FAULT)/check.log
	@test ! -e $(AREA_FAULT)/routed_area.rst
	@echo "routed-area-fault: the unknown master was found"

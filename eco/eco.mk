# SPARE CELLS AND ROUTING
# The stages of release 1.1 after its functional patch: spare cells over the
# routed databases of the stages above, their routing, and the finish to GDS
# and views. Release 1.3 holds the alignment start of 1.1 in its RTL, so no
# patch is left and each level starts at the spare cells. The sources are a
# copy of rtl/ and tb/, which the checks of 1.1 read.
ECO = $(BUILD)/eco
ECO_SRC = $(ECO)/src
ECO_PATCHES =
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_TB = $(ECO_SRC)/tb/trg_tb.sv
ECO_BASE_$(LANE) = $(BUILD)/$(LANE)/6_final.odb
ECO_BASE_$(TOP) = $(BUILD)/$(TOP)/6_final.odb

.PHONY: eco-src
eco-src: $(ECO_SRC)/source.done

$(ECO_SRC)/source.sha: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv) $(ECO_PATCHES)

$(ECO_SRC)/source.done: $(ECO_SRC)/source.sha
	@echo "== release 1.1 sources"
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -p1 --forward --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch; done
	@touch $@

$(ECO_RTL_FILES) $(ECO_TB): $(ECO_SRC)/source.done
	@test -f $@

# STAGES
# Each level's ECO runs as stages on its own folder, each one router session
# that reads the database of the stage before.
ECO_PATCHED_$(TOP) = $(ECO_BASE_$(TOP))
ECO_PATCHED_$(LANE) = $(ECO_BASE_$(LANE))
$(foreach level,$(LANE) $(TOP),$(eval ECO_SPARED_$(level) = $(ECO)/$(level)/e2_spares.odb))
$(foreach level,$(LANE) $(TOP),$(eval ECO_ROUTED_$(level) = $(ECO)/$(level)/e3_route.odb))
$(foreach level,$(LANE) $(TOP),$(eval ECO_FINAL_$(level) = $(ECO)/$(level)/6_final.odb))

# The top's ECO stages read the lane's 1.1 views.
ECO_LANE_VIEWS = $(ECO)/$(LANE)/final_views
ECO_TOP_VIEWS = $(ECO)/$(TOP)/final_views

# EQUIVALENCE
# The routed netlists are proved against the RTL with the hints of each
# level's synthesis. The lane and SRAM views join the libraries at the top, so
# that both sides compare the macros at their pins as synthesis saw them.
ECO_CLOCKS = core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk scan_clk
ECO_EQUIVALENCE_RTL := $(RTL_FILES)
ECO_EQUIVALENCE_BUILD := $(BUILD)
ECO_EQUIVALENCE_LIBS := $(LIBS_SS) $(foreach lib,$(MACRO_LIBS_$(TOP)),$(or $(realpath $(lib)),$(lib)))

# The patch, its bench and the record of the 1.0 base belong to release 1.1
# alone and stay out.
include $(filter-out eco/eco.mk eco/patch.mk eco/bench.mk eco/release.mk,$(sort $(wildcard eco/*.mk)))

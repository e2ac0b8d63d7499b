# RELEASE 1.1
# The routed 1.0 databases are rebuilt by the stages above from the unchanged
# RTL, constraints and flow, and each level's ECO starts from its 6_final.odb.
# The RTL and testbench of 1.1 are a copy of rtl/ and tb/ with the patches of
# eco/ applied.
ECO = $(BUILD)/eco
ECO_SRC = $(ECO)/src
ECO_PATCHES = eco/align_start.patch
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
# that reads the database of the stage before. The lane has no functional
# change, so its chain starts at the spare cells.
ECO_PATCHED_$(TOP) = $(ECO)/$(TOP)/e1_patch.odb
ECO_PATCHED_$(LANE) = $(ECO_BASE_$(LANE))
$(foreach level,$(LANE) $(TOP),$(eval ECO_SPARED_$(level) = $(ECO)/$(level)/e2_spares.odb))
$(foreach level,$(LANE) $(TOP),$(eval ECO_ROUTED_$(level) = $(ECO)/$(level)/e3_route.odb))
$(foreach level,$(LANE) $(TOP),$(eval ECO_FINAL_$(level) = $(ECO)/$(level)/6_final.odb))

# The top's ECO stages read the lane's 1.1 views.
ECO_LANE_VIEWS = $(ECO)/$(LANE)/final_views
ECO_TOP_VIEWS = $(ECO)/$(TOP)/final_views

include $(filter-out eco/eco.mk,$(sort $(wildcard eco/*.mk)))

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

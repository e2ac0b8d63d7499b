# RTL EQUIVALENCE WITH RELEASE 1.2
# The 1.3 netlist of a level is compared with the 1.2 RTL, which is rebuilt
# from the 1.0 commit and the align patch. The equivalence checker reads the
# clock gates as load enables and proves the outputs from reset. The target
# passes only when the outputs left unproved are exactly the committed ones,
# so a new difference fails it, and so does an expected one that is proved.
# The run is kept until its inputs change, and the comparison is run each
# time.
include tools/rtl_compare.mk

RTL_1_2 = $(BUILD)/rtl_1_2
RTL_1_2_COMMIT = 0e4c5ce
RTL_1_2_PATCH = eco/align_start.patch
RTL_1_2_SOURCES := $(shell git ls-tree --name-only $(RTL_1_2_COMMIT) rtl/ | grep '\.sv$$')
RTL_1_2_FILES = $(addprefix $(RTL_1_2)/src/,$(filter %/trg_pkg.sv,$(RTL_1_2_SOURCES)) \
  $(filter-out %/trg_pkg.sv,$(RTL_1_2_SOURCES)))

# Synthesis results of 1.3, BUILD by default.
RTL_1_2_SYNTH = $(BUILD)
RTL_1_2_EXPECTED_LANE = tests/cases/rtl_1_2/expected_unproved_lane.txt
RTL_1_2_CLOCKS_LANE = core_clk rx_clk ring_clk scan_clk
RTL_1_2_RESETS_LANE = core_rst_n rx_rst_n ring_rst_n

RTL_1_2_EXPECTED_TOP = tests/cases/rtl_1_2/expected_unproved_top.txt
RTL_1_2_CLOCKS_TOP = core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk scan_clk
RTL_1_2_RESETS_TOP = core_rst_n ring_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3
# The lanes and SRAMs are compared at their pins, by the 1.3 lane view. The
# checker runs in its own folder, so the view is given by its real path.
RTL_1_2_LIBS_TOP := $(LIBS_SS) $(foreach lib,$(RTL_1_2_SYNTH)/$(LANE)/final_views/$(LANE)_SS.lib $(SRAM_LIB),\
  $(or $(realpath $(lib)),$(lib)))

.PHONY: rtl-equivalence-1-2 rtl-equivalence-1-2-top rtl-equivalence-1-2-fault

# LANE
rtl-equivalence-1-2: $(RTL_1_2)/$(LANE)/unproved.txt
	@python3 scripts/checks/compare_points.py $(RTL_1_2_EXPECTED_LANE) $<

$(RTL_1_2)/$(LANE)/unproved.txt: $(RTL_1_2_SYNTH)/$(LANE)/1_synth.v tools/rtl_compare.mk tools/unproved_points.py \
  scripts/checks/rtl_1_2.mk scripts/remove_ports.py scripts/output_buses.py
	@rm -rf $(RTL_1_2)/src && mkdir -p $(RTL_1_2)/src
	@git archive $(RTL_1_2_COMMIT) rtl $(RTL_1_2_PATCH) | tar -x -C $(RTL_1_2)/src
	@cd $(RTL_1_2)/src && patch -s -p1 < $(RTL_1_2_PATCH)
	@echo "== $(LANE) 1.3 netlist against the 1.2 RTL"
	$(call rtl_compare,$(RTL_1_2_FILES),$<,$(RTL_1_2_SYNTH)/$(LANE)/synth/stages,$(LANE),$(RTL_1_2)/$(LANE),\
	  $(RTL_1_2_CLOCKS_LANE),$(RTL_1_2_RESETS_LANE))

# TOP
rtl-equivalence-1-2-top: $(RTL_1_2)/$(TOP)/unproved.txt
	@python3 scripts/checks/compare_points.py $(RTL_1_2_EXPECTED_TOP) $<

$(RTL_1_2)/$(TOP)/unproved.txt: private LIBS_SS = $(RTL_1_2_LIBS_TOP)
$(RTL_1_2)/$(TOP)/unproved.txt: $(RTL_1_2_SYNTH)/$(TOP)/1_synth.v $(RTL_1_2_SYNTH)/$(LANE)/final_views/$(LANE)_SS.lib \
  tools/rtl_compare.mk tools/unproved_points.py scripts/checks/rtl_1_2.mk scripts/remove_ports.py scripts/output_buses.py
	@rm -rf $(RTL_1_2)/src && mkdir -p $(RTL_1_2)/src
	@git archive $(RTL_1_2_COMMIT) rtl $(RTL_1_2_PATCH) | tar -x -C $(RTL_1_2)/src
	@cd $(RTL_1_2)/src && patch -s -p1 < $(RTL_1_2_PATCH)
	@echo "== $(TOP) 1.3 netlist against the 1.2 RTL"
	$(call rtl_compare,$(RTL_1_2_FILES),$<,$(RTL_1_2_SYNTH)/$(TOP)/synth/stages,$(TOP),$(RTL_1_2)/$(TOP),\
	  $(RTL_1_2_CLOCKS_TOP),$(RTL_1_2_RESETS_TOP))

# The comparison must fail with one expected line taken out. It reads the
# list of the last run and does not run the checker again.
rtl-equivalence-1-2-fault:
	@test -s $(RTL_1_2)/$(LANE)/unproved.txt || { echo "rtl-equivalence-1-2-fault: run rtl-equivalence-1-2 first"; exit 1; }
	@sed '0,/^[^#]/{/^[^#]/d}' $(RTL_1_2_EXPECTED_LANE) > $(RTL_1_2)/expected_cut.txt
	@! python3 scripts/checks/compare_points.py $(RTL_1_2)/expected_cut.txt $(RTL_1_2)/$(LANE)/unproved.txt
	@echo "rtl-equivalence-1-2-fault: the cut expectation was refused"

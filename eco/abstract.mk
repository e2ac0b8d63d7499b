# LANE ABSTRACT
# The top was routed against the 1.0 lane abstract, so the 1.1 abstract must
# keep its size, every pin shape and the obstructions. The bad input is the
# 1.1 abstract with the first shape of align_start moved 0.216 um east, found
# by name so that it follows the outline.
.PHONY: check-eco-abstract check-eco-abstract-fault
ECO_ABSTRACT_CHECK = $(BUILD)/checks/eco_abstract

check-eco-abstract: $(FINAL_VIEWS)/$(LANE).lef $(ECO_LANE_VIEWS)/$(LANE).lef
	@python3 scripts/eco/compare_abstract.py $^

check-eco-abstract-fault: $(FINAL_VIEWS)/$(LANE).lef $(ECO_LANE_VIEWS)/$(LANE).lef
	@mkdir -p $(ECO_ABSTRACT_CHECK)
	@awk '/^  PIN align_start$$/ { pin = 1 } pin && !moved && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + 0.216); \
	  $$4 = sprintf("%.3f", $$4 + 0.216); $$0 = "        " $$0; moved = 1 } 1' $(word 2,$^) > $(ECO_ABSTRACT_CHECK)/moved_pin.lef
	@! cmp -s $(word 2,$^) $(ECO_ABSTRACT_CHECK)/moved_pin.lef
	@! python3 scripts/eco/compare_abstract.py $(word 1,$^) $(ECO_ABSTRACT_CHECK)/moved_pin.lef \
	  > $(ECO_ABSTRACT_CHECK)/fault.log 2>&1
	@grep '^FAIL abstract_pins: pin align_start differs' $(ECO_ABSTRACT_CHECK)/fault.log

# 1.0 BASE RECORD
# The ECO starts from the 1.0 databases rebuilt from the unchanged sources, so
# their routed DEFs and netlists must equal those of the 1.0 release build.
# make base-record writes the record anew, which only a change of the 1.0 base
# may need.
BASE_RECORD = eco/base_1.0.txt
BASE_FILES = $(foreach level,$(LANE) $(TOP),$(level)/6_final.def $(level)/6_final.v)
.PHONY: base-record check-base check-base-fault

base-record: $(addprefix $(BUILD)/,$(BASE_FILES))
	python3 scripts/base_record.py write $(BASE_RECORD) --build $(BUILD) $(BASE_FILES)

check-base: $(addprefix $(BUILD)/,$(BASE_FILES))
	@echo "== 1.0 base against $(BASE_RECORD)"
	@python3 scripts/base_record.py check $(BASE_RECORD) --build $(BUILD)

# The bad input is a base whose lane has one cell moved by one site.
BASE_FAULT = $(BUILD)/checks/base_fault
check-base-fault: $(addprefix $(BUILD)/,$(BASE_FILES))
	@rm -rf $(BASE_FAULT) && mkdir -p $(BASE_FAULT)/$(LANE) $(BASE_FAULT)/$(TOP)
	@for file in $(BASE_FILES); do ln -s $(CURDIR)/$(BUILD)/$$file $(BASE_FAULT)/$$file; done
	@rm $(BASE_FAULT)/$(LANE)/6_final.def
	@perl -pe 'if (!$$done && /^ *- \S+ \S+ \+ PLACED \( (\d+) /) { my $$x = $$1 + 54; s/\( $$1 /( $$x /; $$done = 1 }' \
	  $(BUILD)/$(LANE)/6_final.def > $(BASE_FAULT)/$(LANE)/6_final.def
	@! cmp -s $(BUILD)/$(LANE)/6_final.def $(BASE_FAULT)/$(LANE)/6_final.def
	@! python3 scripts/base_record.py check $(BASE_RECORD) --build $(BASE_FAULT) > $(BASE_FAULT)/check.log 2>&1
	@cat $(BASE_FAULT)/check.log
	@grep -q '^FAIL base_record: $(BASE_FAULT)/$(LANE)/6_final.def differs' $(BASE_FAULT)/check.log
	@test "$$(grep -c '^FAIL' $(BASE_FAULT)/check.log)" -eq 1
	@echo "check-base-fault: the moved lane cell was found"

# The checks read the simulation models from the 1.1 sources too.
$(ECO_SRC)/tb/models/%.sv: $(ECO_SRC)/source.done
	@test -f $@

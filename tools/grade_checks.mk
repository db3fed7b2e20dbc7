# OWN CHECKS OF THE 1.2 GHZ GRADE IN THE SIMULATOR (poppy)
# Included by scripts/grade_checks.mk, which holds the grade's folders.

# SCAN SHIFT
# Every chain of the grade's routed levels traced against the flow's record
# in each level's folder and shifted in poppy, every level run on after a
# failure.
own_scan_settings_1g2 = $(foreach level,$(OWN_LEVELS),OWN_SCAN_FOLDER_$(level)=$(GRADE_BUILD)/$(level))

.PHONY: own-scan-1g2 own-scan-1g2-fault
own-scan-1g2: $(OWN_CELLS_DIR)/primitives.v
	@failed=0; \
	for level in $(or $(OWN_SCAN_LEVELS),$(OWN_LEVELS)); do \
	  $(MAKE) --no-print-directory own-scan-$$level OWN_STAGE=final OWN_DIR=$(GRADE_DIR) OWN_CELLS_DIR=$(OWN_CELLS_DIR) \
	    $(own_scan_settings_1g2) || { failed=$$((failed + 1)); echo "FAIL own-scan-$$level of the grade"; }; \
	done; \
	echo "scan shift of the grade: $(words $(or $(OWN_SCAN_LEVELS),$(OWN_LEVELS))) levels, $$failed failed"; \
	test $$failed -eq 0

# The same check on a copy of the grade's offset partition in which one scan
# flop has its scan enable tied low, by default the first one in the netlist.
# Its chain must fail the shift and every chain must still trace.
GRADE_SCAN_FAULT_FLOP ?=
grade_scan_fault_netlist := $(GRADE_DIR)/scan_fault/$(own_scan_fault_level).v

own-scan-1g2-fault: $(OWN_CELLS_DIR)/primitives.v
	@mkdir -p $(GRADE_DIR)/scan_fault
	@test -f $(GRADE_BUILD)/$(own_scan_fault_level)/6_final.v || \
	  { echo "FAIL scan fault of the grade: no $(GRADE_BUILD)/$(own_scan_fault_level)/6_final.v"; exit 1; }
	@FLOP='$(GRADE_SCAN_FAULT_FLOP)' awk ' \
	  $$1 ~ /^SDF/ && !done && (ENVIRON["FLOP"] == "" || $$2 == ENVIRON["FLOP"]) { inside = 1; flop = $$2; sub(/^\\/, "", flop) } \
	  inside && sub(/\.SE\([^)]*\)/, ".SE(1\047b0)") { tied++ } \
	  inside && /\);$$/ { inside = 0; done = 1 } \
	  { print } \
	  END { print flop > "$(GRADE_DIR)/scan_fault/flop.txt"; exit tied != 1 }' $(GRADE_BUILD)/$(own_scan_fault_level)/6_final.v \
	  > $(grade_scan_fault_netlist) || \
	  { echo "FAIL scan fault of the grade: no scan enable of a scan flop $(GRADE_SCAN_FAULT_FLOP) found"; exit 1; }
	@$(MAKE) --no-print-directory own-scan-1g2 GRADE_DIR=$(GRADE_DIR)/scan_fault OWN_CELLS_DIR=$(OWN_CELLS_DIR) \
	  OWN_SCAN_LEVELS=$(own_scan_fault_level) OWN_SCAN_NETLIST_$(own_scan_fault_level)=$(grade_scan_fault_netlist) \
	  > $(GRADE_DIR)/scan_fault/check.log 2>&1; \
	  status=$$?; flop=$$(cat $(GRADE_DIR)/scan_fault/flop.txt); grep '^PASS\|^FAIL' $(GRADE_DIR)/scan_fault/check.log; \
	  traced=$$(grep -c '^PASS scan chain .* trace:' $(GRADE_DIR)/scan_fault/check.log); \
	  shifted=$$(grep -c '^FAIL scan chain .* shift:' $(GRADE_DIR)/scan_fault/check.log); \
	  if [ $$status -ne 0 ] && [ $$traced -gt 0 ] && ! grep -q '^FAIL scan chain .* trace:' $(GRADE_DIR)/scan_fault/check.log && [ $$shifted -eq 1 ]; then \
	    echo "PASS scan fault of the grade: with the scan enable of $$flop tied low, all $$traced chains of $(own_scan_fault_level) traced and 1 failed its shift"; \
	  else \
	    echo "FAIL scan fault of the grade: exit $$status, $$traced chains traced, $$shifted failed their shift, see $(GRADE_DIR)/scan_fault/check.log"; exit 1; \
	  fi

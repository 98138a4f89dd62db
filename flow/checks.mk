# project checks and the whole sign-off run, included by the Makefile

CHECKS ?= $(OUT)/checks
# extra arguments of the sign-off command, such as --record for a run whose
# figures are kept in runs/signoff.csv
SIGNOFF_ARGS ?=
CHECK_ODB ?= $(OUT)/final.odb
CHECK_NETLIST ?= $(OUT)/final.v
SCAN_CHAINS ?= $(OUT)/reports/scan_chains.txt
SPREAD_PATCH ?=
CHECK_RULES := check-floorplan check-fourstate check-spread check-scan check-utilization check-holdshare \
  check-clocks check-clock-slew check-eco-misses

# signoff/ is a folder, so the rule must be phony or make finds it up to date.
B_CHECK_RULES := eco-gds signoff-run-b check-holdshare-b

.PHONY: signoff signoff-run $(CHECK_RULES) $(B_CHECK_RULES)

check_log = $(CHECKS)/$(patsubst check-%,%,$@).log
check_report = $(CHECKS)/$(patsubst check-%,%,$@).txt

# A missing input fails the rule here, before a script can read a stale default.
define inputs
@mkdir -p $(CHECKS)
@for file in $(1); do \
  test -f $$file || { echo "FAIL $@: $$file is missing" | tee $(check_log); exit 1; }; \
done
endef

check-floorplan:
	$(call inputs,$(CHECK_ODB) signoff/sdt.toml)
	@set -o pipefail; SDT_ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(check_log)

check-fourstate:
	$(call inputs,$(CHECK_NETLIST))
	@set -o pipefail; SDT_CHECKS=$(CHECKS) scripts/check_fourstate.sh $(CHECK_NETLIST) 2>&1 | tee $(check_log)

# SPREAD_PATCH, if set, is applied to a copy of the RTL before it is built.
check-spread:
	$(call inputs,tb/spread_tb.sv tb/sdt_tb.sv $(SPREAD_PATCH))
	@set -o pipefail; SDT_CHECKS=$(CHECKS) scripts/check_spread.sh $(SPREAD_PATCH) 2>&1 | tee $(check_log)

check-scan:
	$(call inputs,$(CHECK_NETLIST) $(SCAN_CHAINS))
	@set -o pipefail; SDT_CHECKS=$(CHECKS) scripts/check_scan.sh $(CHECK_NETLIST) $(SCAN_CHAINS) 2>&1 | tee $(check_log)

check-utilization:
	$(call inputs,$(CHECK_ODB))
	@set -o pipefail; SDT_ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_utilization.tcl 2>&1 | tee $(check_log)

check-holdshare:
	$(call inputs,$(CHECK_ODB))
	@set -o pipefail; SDT_ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_holdshare.tcl 2>&1 | tee $(check_log)

check-clocks:
	$(call inputs,$(CHECK_ODB))
	@set -o pipefail; SDT_CHECKS=$(CHECKS) SDT_ODB=$(CHECK_ODB) SDT_REPORT=$(check_report) \
	  $(OPENROAD) scripts/check_clocks.tcl 2>&1 | tee $(check_log)

# Both modes are measured, and the rule fails if either does.
check-clock-slew:
	$(call inputs,$(CHECK_ODB))
	@set -o pipefail; : > $(check_log); status=0; \
	for mode in func shift; do \
	  SDT_CHECKS=$(CHECKS) SDT_ODB=$(CHECK_ODB) SDT_MODE=$$mode \
	    $(OPENROAD) scripts/check_clock_slew.tcl 2>&1 | tee -a $(check_log) || status=1; \
	done; \
	exit $$status

check-eco-misses:
	$(call inputs,$(CHECK_ODB))
	@set -o pipefail; SDT_CHECKS=$(CHECKS) SDT_ODB=$(CHECK_ODB) SDT_REPORT=$(check_report) \
	  $(OPENROAD) scripts/check_eco_misses.tcl 2>&1 | tee $(check_log)

signoff-run:
	@mkdir -p $(CHECKS)
	@set -o pipefail; signoff run signoff/sdt.toml -j $(THREADS) --out $(OUT)/signoff $(SIGNOFF_ARGS) 2>&1 | tee $(CHECKS)/signoff-run.log

# B stepping: its own sign-off configuration, and the hold-buffer share of its
# database
signoff-run-b:
	@mkdir -p $(CHECKS)
	@set -o pipefail; signoff run signoff/sdt_b.toml -j $(THREADS) --out $(B_OUT)/signoff $(SIGNOFF_ARGS) 2>&1 | tee $(CHECKS)/signoff-run-b.log

check-holdshare-b:
	$(call inputs,$(B_OUT)/final.odb)
	@set -o pipefail; SDT_ODB=$(B_OUT)/final.odb $(OPENROAD) scripts/check_holdshare.tcl 2>&1 | tee $(check_log)

# whole sign-off
# Every item runs even after one has failed, so that one run gives all the
# results, except after a failed hand-off or B-stepping ECO: the checks would
# then judge whatever final database an earlier run left in the folder, and
# each is written down as a failure that did not run. The detail is the first failing
# verdict of an item, or its last verdict when it passed.
signoff:
	@mkdir -p $(CHECKS)
	@set -o pipefail; failed=0; built=1; : > $(CHECKS)/summary.txt; \
	for item in handoff signoff-run $(CHECK_RULES) $(B_CHECK_RULES); do \
	  log=$(CHECKS)/$${item#check-}.log; \
	  if ((! built)); then \
	    failed=$$((failed + 1)); \
	    printf '%-4s  %-18s %s\n' FAIL $$item "not run: a build before it failed" >> $(CHECKS)/summary.txt; \
	    continue; \
	  fi; \
	  if [[ $$item == handoff || $$item == eco-gds ]]; then \
	    $(MAKE) --no-print-directory $$item 2>&1 | tee $$log; \
	  else \
	    rm -f $$log; \
	    $(MAKE) --no-print-directory $$item; \
	  fi; \
	  if (($$? == 0)); then \
	    result=PASS; \
	    detail=$$(grep -E '^(PASS|SIGNOFF|[0-9]+ failed$$|handoff:)' $$log 2> /dev/null | tail -n 1); \
	  else \
	    result=FAIL; \
	    failed=$$((failed + 1)); \
	    [[ $$item == handoff || $$item == eco-gds ]] && built=0; \
	    detail=$$(grep -m 1 -E '^(FAIL|SIGNOFF)' $$log 2> /dev/null || tail -n 1 $$log 2> /dev/null); \
	  fi; \
	  printf '%-4s  %-18s %s\n' $$result $$item "$${detail:-no verdict in $$log}" >> $(CHECKS)/summary.txt; \
	done; \
	echo; cat $(CHECKS)/summary.txt; \
	echo "signoff: $$failed failed, summary in $(CHECKS)/summary.txt"; \
	((failed == 0))

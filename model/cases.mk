# Testbench cases of the speed grade and of the derivative with 16 PA gain
# states, and their comparison with the released cases

# Both carry the TX I/Q swap, so their cases come from the model with the
# patches in eco/ applied to a copy, as in flow/eco.mk. The copy's
# tests/cases/ are then the released cases of the delivered function, with
# txswap added and registers changed. The grades' own cases stay out of it.
# The delivered function's bench has no resetpop run, because txswap takes
# its place and carries its resets, so only CASE_RUNS are written.
FAST_CASES_DIR := build/fast_cases
FAST_CASES_SRC := $(FAST_CASES_DIR)/src
FAST_CASES_PATCHES := $(sort $(wildcard eco/*.patch))
CASE_GRADES := fast gain16
CASE_RUNS := workload gaps drift delays gain load registers resets resetmin saturate scan txswap

.PHONY: fast-cases-src $(addprefix cases-,$(CASE_GRADES))
fast-cases-src:
	rm -rf $(FAST_CASES_SRC) && mkdir -p $(FAST_CASES_SRC)/tests/cases
	cp -r rtl tb model design.json $(FAST_CASES_SRC)/
	for run in tests/cases/*; do case " $(CASE_GRADES) " in *" $${run#tests/cases/} "*) ;; \
	  *) cp -r $$run $(FAST_CASES_SRC)/tests/cases/ ;; esac; done
	rm -rf $(FAST_CASES_SRC)/model/__pycache__
	for patch in $(FAST_CASES_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(FAST_CASES_SRC) < $$patch || exit 1; done

# make cases-fast, make cases-gain16
$(addprefix cases-,$(CASE_GRADES)): cases-%: fast-cases-src
	rm -rf $(FAST_CASES_DIR)/cases_$*
	python3 $(FAST_CASES_SRC)/model/gen_cases.py --grade $* --specification doc/specification.rst \
	  --out $(FAST_CASES_DIR)/cases_$* $(CASE_RUNS)
	rm -rf tests/cases/$* && cp -r $(FAST_CASES_DIR)/cases_$* tests/cases/$*

# What does not follow the clocks must be equal in the grade's cases and the
# released ones. The load and resetmin runs start and stop their lanes at
# set times (after the APB weight load, and around each reset), so there the
# lengths of the valid and idle stretches follow the clocks and only their
# order is compared.
COMPARE_CASES = python3 scripts/compare_cases.py --released $(FAST_CASES_SRC)/tests/cases --timed-lanes load resetmin

.PHONY: compare-cases compare-cases-fault
compare-cases: fast-cases-src
	$(COMPARE_CASES) --grade tests/cases/fast --runs $(CASE_RUNS)

# Every damaged copy of a grade case must fail the comparison: in the gain
# case one APB write with other data, one TX sample changed, one RX valid bit
# flipped, a missing lane file, a line that cannot be read, and the released
# case in place of the grade's; in the resetmin case, whose lanes are
# compared as stretches, one valid edge dropped inside a stretch.
flip_digit = awk -v line=$(2) -v column=$(3) 'NR == line { digit = substr($$0, column, 1); \
  $$0 = substr($$0, 1, column - 1) (digit == "0" ? "1" : "0") substr($$0, column + 1) } { print }' $(1) > $(1).new && mv $(1).new $(1)
FAULT_DIR := $(FAST_CASES_DIR)/fault

compare-cases-fault: fast-cases-src
	@rm -rf $(FAULT_DIR) && failed=0; \
	for fault in apb_write_data tx_sample rx_valid missing_file unreadable_line released_case resetmin_stretch; do \
	  run=gain; [ $$fault = resetmin_stretch ] && run=resetmin; \
	  copy=$(FAULT_DIR)/$$fault; mkdir -p $$copy && cp -r tests/cases/fast/$$run $$copy/ || exit 1; \
	  case $$fault in \
	    apb_write_data) line=$$(awk 'substr($$0, 9, 1) == "1" { print NR; exit }' $$copy/gain/apb.hex); \
	      $(call flip_digit,$$copy/gain/apb.hex,$$line,24) ;; \
	    tx_sample) $(call flip_digit,$$copy/gain/tx.hex,1000,9) ;; \
	    rx_valid) $(call flip_digit,$$copy/gain/rx2.hex,2001,1) ;; \
	    missing_file) rm $$copy/gain/rx3.hex ;; \
	    unreadable_line) sed -i '3000s/.*/1xyz/' $$copy/gain/tx.hex ;; \
	    released_case) rm -rf $$copy/gain && cp -r $(FAST_CASES_SRC)/tests/cases/gain $$copy/ ;; \
	    resetmin_stretch) $(call flip_digit,$$copy/resetmin/rx1.hex,300,1) ;; \
	  esac; \
	  echo "== $$fault"; diff -r tests/cases/fast/$$run $$copy/$$run | head -n 5; \
	  if $(COMPARE_CASES) --grade $$copy --runs $$run > $$copy/compare.log 2>&1; then \
	    echo "passed on a damaged case"; failed=1; \
	  elif [ "$$(tail -n 1 $$copy/compare.log)" != FAIL ]; then \
	    echo "ended without FAIL"; failed=1; \
	  fi; \
	  grep -v '^compared\|^not compared\|^grade cases\|^RX valid compared' $$copy/compare.log; \
	done; \
	if [ $$failed -eq 0 ]; then echo "compare-cases-fault: PASS, every damaged copy failed"; \
	else echo "compare-cases-fault: FAIL"; exit 1; fi

# The released part of every derivative case must equal the delivered
# function's case, but for the differences that the specification names. The
# gain, registers and resets runs go on after their released part.
EXTENDED_RUNS := gain registers resets
COMPARE_GAIN16 = python3 scripts/compare_cases.py --released $(FAST_CASES_SRC)/tests/cases --extended $(EXTENDED_RUNS)

.PHONY: compare-cases-gain16 compare-cases-gain16-fault
compare-cases-gain16: fast-cases-src
	$(COMPARE_GAIN16) --derivative tests/cases/gain16 --runs $(CASE_RUNS)

# Every damaged copy of a derivative case must fail the comparison: in the
# gain case one APB write with other data, one TX sample changed, one
# residual of the released part changed, a missing lane file, and the
# delivered case in place of the derivative's; in the registers case the
# delivered ID and a GAIN read with bit 2 changed instead of bit 3; in the
# scan case a longer access outside any bank clear.
GAIN16_FAULT_DIR := $(FAST_CASES_DIR)/fault_gain16

compare-cases-gain16-fault: fast-cases-src
	@rm -rf $(GAIN16_FAULT_DIR) && failed=0; \
	for fault in apb_write_data tx_sample residual missing_file delivered_case id_value gain_bit completion; do \
	  case $$fault in id_value|gain_bit) run=registers ;; completion) run=scan ;; *) run=gain ;; esac; \
	  copy=$(GAIN16_FAULT_DIR)/$$fault; mkdir -p $$copy && cp -r tests/cases/gain16/$$run $$copy/ || exit 1; \
	  case $$fault in \
	    apb_write_data) line=$$(awk 'substr($$0, 9, 1) == "1" { print NR; exit }' $$copy/gain/apb.hex); \
	      $(call flip_digit,$$copy/gain/apb.hex,$$line,24) ;; \
	    tx_sample) $(call flip_digit,$$copy/gain/tx.hex,1000,9) ;; \
	    residual) $(call flip_digit,$$copy/gain/res1.hex,500,8) ;; \
	    missing_file) rm $$copy/gain/rx3.hex ;; \
	    delivered_case) rm -rf $$copy/gain && cp -r $(FAST_CASES_SRC)/tests/cases/gain $$copy/ ;; \
	    id_value) sed -i 's/^\(.\{12\}0f00\)42525833/\142525832/' $$copy/registers/apb.hex ;; \
	    gain_bit) line=$$(grep -n '^.\{8\}20004f000100000f' $$copy/registers/apb.hex | head -n 1 | cut -d: -f1); \
	      sed -i "$${line}s/0100000f/0100000b/" $$copy/registers/apb.hex ;; \
	    completion) line=$$(awk 'NR > 1 && substr($$0, 9, 1) == "2" && substr($$0, 25, 8) != "00000000" { print NR; exit }' \
	      $$copy/scan/apb.hex); $(call flip_digit,$$copy/scan/apb.hex,$$line,32) ;; \
	  esac; \
	  echo "== $$fault"; diff -r tests/cases/gain16/$$run $$copy/$$run | head -n 5; \
	  if $(COMPARE_GAIN16) --derivative $$copy --runs $$run > $$copy/compare.log 2>&1; then \
	    echo "passed on a damaged case"; failed=1; \
	  elif [ "$$(tail -n 1 $$copy/compare.log)" != FAIL ]; then \
	    echo "ended without FAIL"; failed=1; \
	  fi; \
	  grep -v '^derivative cases\|^bank_clear\|^compared over' $$copy/compare.log; \
	done; \
	if [ $$failed -eq 0 ]; then echo "compare-cases-gain16-fault: PASS, every damaged copy failed"; \
	else echo "compare-cases-gain16-fault: FAIL"; exit 1; fi

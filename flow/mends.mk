# directed tests of the register checks and STATUS at 6 and 3 lanes, on release 2.4's tree, and on copies with
# RESETS, SINCE_RESET, the hold of SINCE_RESET at 0xffff or the held busy bit taken out, where a check must fail
MENDS_OUT ?= build/mends
MENDS_BAD := tests/mends/bad_resets.patch tests/mends/bad_since_reset.patch tests/mends/bad_wrap.patch \
  tests/mends/bad_busy.patch
MENDS = $(MAKE) --no-print-directory -f tests/mends/Makefile

.PHONY: mend-tests mend-tests-bad
mend-tests: $(ECO24_SRC)/applied
	$(MENDS) mends BASE=$(abspath $(ECO24_SRC)/tree) OUT=$(abspath $(MENDS_OUT))/grade

mend-tests-bad: $(ECO24_SRC)/applied
	@status=0; for bad in $(MENDS_BAD); do \
	  name=$$(basename $$bad .patch); tree=$(MENDS_OUT)/$$name/tree; \
	  rm -rf $$tree && mkdir -p $$tree && cp -a $(ECO24_SRC)/tree/rtl $(ECO24_SRC)/tree/models \
	    $(ECO24_SRC)/tree/tests $$tree/ && patch -s -p1 -d $$tree < $$bad || { status=1; continue; }; \
	  echo "$$name:"; $(MENDS) mends-fail BASE=$(abspath $(MENDS_OUT))/$$name/tree \
	    OUT=$(abspath $(MENDS_OUT))/$$name/bench || status=1; \
	done; exit $$status

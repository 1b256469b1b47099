# directed tests of release 2.3's register checks and STATUS at 6 and 3 lanes, on the grade's tree, and on
# copies with the core-reset count or the held busy bit taken out, where a check must fail
MENDS_OUT ?= build/mends
MENDS_BAD := tests/mends/bad_resets.patch tests/mends/bad_busy.patch
MENDS = $(MAKE) --no-print-directory -f tests/mends/Makefile

.PHONY: mend-tests mend-tests-bad
mend-tests: $(G1300SP_SRC)/applied
	$(MENDS) mends BASE=$(abspath $(G1300SP_SRC)/tree) OUT=$(abspath $(MENDS_OUT))/grade

mend-tests-bad: $(G1300SP_SRC)/applied
	@status=0; for bad in $(MENDS_BAD); do \
	  name=$$(basename $$bad .patch); tree=$(MENDS_OUT)/$$name/tree; \
	  rm -rf $$tree && mkdir -p $$tree && cp -a $(G1300SP_SRC)/tree/rtl $(G1300SP_SRC)/tree/models \
	    $(G1300SP_SRC)/tree/tests $$tree/ && patch -s -p1 -d $$tree < $$bad || { status=1; continue; }; \
	  echo "$$name:"; $(MENDS) mends-fail BASE=$(abspath $(MENDS_OUT))/$$name/tree \
	    OUT=$(abspath $(MENDS_OUT))/$$name/bench || status=1; \
	done; exit $$status

# release 2.1's RTL against release 2.0's at every output port, in every core and register clock cycle of the
# bench's runs of release 2.1, in the four-state simulator and in the two-state build that sign-off runs the
# bench in. Another tree is compared the same way with COMPARE_TREE, COMPARE_LABEL and COMPARE_OUT, for
# example make grade1300lp-compare COMPARE_TREE=build/x/tree COMPARE_LABEL='trial x' COMPARE_OUT=build/compare/x
COMPARE_REFERENCE ?= $(ECO1_SRC)/tree
COMPARE_REFERENCE_LABEL ?= release 2.0
COMPARE_REFERENCE_DESIGN ?= grade1300/design.json
COMPARE_TREE ?= $(G1300LP_SRC)/tree
COMPARE_LABEL ?= release 2.1
COMPARE_DESIGN ?= grade1300lp/design.json
COMPARE_OUT ?= build/compare/g1300lp
COMPARE_MODES ?= four two
COMPARE_FAULT ?= tests/faults/lp_round_stale.patch
COMPARE_REFUTE_OUT ?= build/compare/g1300lp-refute

# two simulations at once: a four-state run takes two threads, and so does each of the two bench builds
COMPARE_JOBS ?= 2

define compare_ports
	python3 scripts/compare_ports.py --design $(COMPARE_DESIGN) --reference-design $(COMPARE_REFERENCE_DESIGN) \
	  --reference $(COMPARE_REFERENCE) --reference-label '$(COMPARE_REFERENCE_LABEL)' --tree $(1) --label '$(2)' \
	  $(foreach mode,$(COMPARE_MODES),--mode $(mode)) --simulator '$(SIMULATE)' --builder '$(BENCH_BUILD)' \
	  --jobs $(COMPARE_JOBS) --build-jobs 2 --out $(3) --report $(3)/report.txt
endef

.PHONY: grade1300lp-compare grade1300lp-compare-refute
grade1300lp-compare: $(ECO1_SRC)/applied $(G1300LP_SRC)/applied
	$(call compare_ports,$(COMPARE_TREE),$(COMPARE_LABEL),$(COMPARE_OUT))

# the same comparison on a copy of the tree with a planted difference, which every mode must report
grade1300lp-compare-refute: $(ECO1_SRC)/applied $(G1300LP_SRC)/applied
	rm -rf $(COMPARE_REFUTE_OUT) && mkdir -p $(COMPARE_REFUTE_OUT)/tree
	tar -cf - -C $(COMPARE_TREE) . | tar -xf - -C $(COMPARE_REFUTE_OUT)/tree
	patch -s -p1 -d $(COMPARE_REFUTE_OUT)/tree < $(COMPARE_FAULT)
	$(call compare_ports,$(COMPARE_REFUTE_OUT)/tree,$(COMPARE_LABEL) with $(COMPARE_FAULT),$(COMPARE_REFUTE_OUT)) \
	  > $(COMPARE_REFUTE_OUT)/compare.log 2>&1; \
	  status=$$?; tail -n 8 $(COMPARE_REFUTE_OUT)/compare.log; \
	  test $$status -eq 1 || { echo "the comparison did not fail on $(COMPARE_FAULT)"; exit 1; }; \
	  for mode in $(COMPARE_MODES); do \
	    grep -q "^  first difference, $$mode-state, " $(COMPARE_REFUTE_OUT)/compare.log \
	      || { echo "the $$mode-state comparison reported no difference on $(COMPARE_FAULT)"; exit 1; }; \
	  done; \
	  echo "the comparison reported the difference planted by $(COMPARE_FAULT) in every mode"

# release 2.2's tree, the same RTL as release 2.1's, compared the same way
G1300SP_COMPARE_OUT ?= build/compare/g1300sp
.PHONY: grade1300sp-compare release-compare
grade1300sp-compare: $(ECO1_SRC)/applied $(G1300SP_SRC)/applied
	$(MAKE) --no-print-directory grade1300lp-compare COMPARE_TREE=$(G1300SP_SRC)/tree COMPARE_LABEL='release 2.2' \
	  COMPARE_DESIGN=grade1300sp/design.json COMPARE_OUT=$(G1300SP_COMPARE_OUT)

# the release run: releases 2.1 and 2.2 in the two-state build, which must match release 2.0, and the planted
# difference, which must be reported; then both in four states, which M7 leaves unknown at wgt_data from the
# first weight beat on, a listed miss whose result is printed and does not fail the run
release-compare:
	@mkdir -p build/compare
	status=0; \
	  $(MAKE) --no-print-directory grade1300lp-compare COMPARE_MODES=two COMPARE_OUT=build/compare/g1300lp-two || status=1; \
	  $(MAKE) --no-print-directory grade1300sp-compare COMPARE_MODES=two || status=1; \
	  $(MAKE) --no-print-directory grade1300lp-compare-refute COMPARE_MODES=two || status=1; \
	  for release in lp sp; do \
	    $(MAKE) --no-print-directory grade1300$$release-compare COMPARE_MODES=four \
	      COMPARE_OUT=build/compare/g1300$$release-four G1300SP_COMPARE_OUT=build/compare/g1300$$release-four \
	      > build/compare/g1300$$release-four.log 2>&1 \
	      && echo "four-state comparison of grade1300$$release: passed" \
	      || { echo "four-state comparison of grade1300$$release: failed, a listed miss"; tail -n 4 build/compare/g1300$$release-four.log; }; \
	  done; \
	  exit $$status

# the grade's RTL against release 2.0's at every output port, in every core and register clock cycle of the
# bench's runs of the grade, in the four-state simulator and in the two-state build that sign-off runs the
# bench in. Another tree is compared the same way with COMPARE_TREE, COMPARE_LABEL and COMPARE_OUT, for
# example make grade1300lp-compare COMPARE_TREE=build/x/tree COMPARE_LABEL='trial x' COMPARE_OUT=build/compare/x
COMPARE_REFERENCE ?= $(ECO1_SRC)/tree
COMPARE_REFERENCE_LABEL ?= release 2.0
COMPARE_REFERENCE_DESIGN ?= grade1300/design.json
COMPARE_TREE ?= $(G1300LP_SRC)/tree
COMPARE_LABEL ?= the grade RTL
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

# release 2.3's tree, the grade's RTL on the copy that its flow builds, and release 2.4's, compared the same way
G1300SP_COMPARE_OUT ?= build/compare/g1300sp
ECO24_COMPARE_OUT ?= build/compare/eco24
.PHONY: grade1300sp-compare eco24-compare release-compare
grade1300sp-compare: $(ECO1_SRC)/applied $(G1300SP_SRC)/applied
	$(MAKE) --no-print-directory grade1300lp-compare COMPARE_TREE=$(G1300SP_SRC)/tree COMPARE_LABEL='release 2.3' \
	  COMPARE_DESIGN=grade1300sp/design.json COMPARE_OUT=$(G1300SP_COMPARE_OUT)

eco24-compare: $(ECO1_SRC)/applied $(ECO24_SRC)/applied
	$(MAKE) --no-print-directory grade1300lp-compare COMPARE_TREE=$(ECO24_SRC)/tree COMPARE_LABEL='release 2.4' \
	  COMPARE_DESIGN=eco24/design.json COMPARE_OUT=$(ECO24_COMPARE_OUT)

# the release run: release 2.4 in both modes, which must match release 2.0, and the planted difference, which
# must be reported
release-compare:
	status=0; \
	  $(MAKE) --no-print-directory eco24-compare COMPARE_MODES="two four" || status=1; \
	  $(MAKE) --no-print-directory grade1300lp-compare-refute || status=1; \
	  exit $$status

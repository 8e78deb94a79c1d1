# Flat timing across the hierarchy

FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLAT_BUILD ?= $(FLAT_ROOT)/build/flat
TILE_OUT ?= $(FLAT_ROOT)/build/signoff/xtc_tile
TOP_OUT ?= $(FLAT_ROOT)/build/xtc_top/so_layout
TILE_VIEWS ?= $(FLAT_ROOT)/build/xtc_tile/views
FLAT_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
FLAT_MODES ?= func shift
FLAT_LIMIT ?= 0.150
FLAT_JOBS ?= 3
FLAT_PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

FLAT_KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
FLAT_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
FLAT_SCRIPT := $(FLAT_ROOT)/scripts/flat_timing.tcl
FLAT_REPORT := $(FLAT_PYTHON) $(FLAT_ROOT)/scripts/flat_report.py
FLAT_MAKE := $(MAKE) --no-print-directory -f $(FLAT_ROOT)/mk/flat.mk -k -j$(FLAT_JOBS)

# The top's constraints of each mode, as sign-off reads them: in func with the clear arcs timed,
# whose exceptions cover the tiles' flops too, since their pins are found through the hierarchy
flat_sdcs = $(FLAT_ROOT)/constraints/xtc_top.$(1).sdc $(if $(filter func,$(1)),$(FLAT_ROOT)/constraints/xtc_top_clear_arcs.sdc)

# Corner names of the SRAM's Liberty and of the tile's views
flat_sram_corner = $(subst fast_1p32V_m40C,fast_1p32V_m55C,$(1))
flat_view = $(TILE_VIEWS)/xtc_tile_$(firstword $(subst _, ,$(1))).lib
flat_libs = $(FLAT_KIT)/lib/sg13g2_stdcell_$(1).lib $(FLAT_BUILD)/sram/$(FLAT_SRAM)_$(call flat_sram_corner,$(1)).lib

# SRAM views with A_DOUT's max_capacitance in pF, as the top flow reads them
$(FLAT_BUILD)/sram/$(FLAT_SRAM)_%.lib: $(FLAT_KIT)/lib/$(FLAT_SRAM)_%.lib
	mkdir -p $(@D)
	sed -e 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@
	grep -q 'max_capacitance : 0.064' $@

# One sta session: mode, corner, result, tile folder (empty for a view run), extra Liberty
# Inputs that may be missing stay out of the prerequisites, so that the session runs and fails on them.
define flat_session
$(3): $(FLAT_SCRIPT) $(call flat_libs,$(2)) $(wildcard $(TOP_OUT)/layout/final.v $(TOP_OUT)/parasitics/$(2).spef \
	$(if $(4),$(4)/layout/final.v $(4)/parasitics/$(2).spef) $(5) $(FLAT_ROOT)/constraints/xtc_*.$(1).sdc \
	$(call flat_sdcs,$(1)))
	@rm -f $$@
	@mkdir -p $$(@D)
	@echo "[flat] $(1) $(2) $(if $(4),flat,with $(notdir $(5))): running, log in $$(@:.tsv=.log)"
	@-FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_RESULT=$$@ FLAT_TOP_OUT=$(TOP_OUT) FLAT_TILE_OUT=$(4) \
	  FLAT_LIBS="$(call flat_libs,$(2)) $(5)" FLAT_ROOT=$(FLAT_ROOT) \
	  FLAT_SDC="$(call flat_sdcs,$(1))" FLAT_TILE_SDC=$(FLAT_ROOT)/constraints/xtc_tile.$(1).sdc \
	  sta -no_init -no_splash -threads 1 -exit $(FLAT_SCRIPT) > $$(@:.tsv=.log) 2>&1
	@test -f $$@ || { echo "[flat] $(1) $(2): no result, $$$$(grep -m1 -i error $$(@:.tsv=.log))"; exit 1; }
	@echo "[flat] $(1) $(2) $(if $(4),flat,with $(notdir $(5))): done"
endef

FLAT_TIMING_RESULTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/$(mode)/$(corner)/flat.tsv))
FLAT_PAIRS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(FLAT_BUILD)/$(mode)/$(corner)/flat.tsv:$(FLAT_BUILD)/$(mode)/$(corner)/view.tsv))
FLAT_WRONG := $(FLAT_BUILD)/test/fast_1p32V_m40C/view.tsv

$(foreach mode,$(sort $(FLAT_MODES) func),$(foreach corner,$(FLAT_CORNERS),\
  $(eval $(call flat_session,$(mode),$(corner),$(FLAT_BUILD)/$(mode)/$(corner)/flat.tsv,$(TILE_OUT),))))
$(foreach mode,$(sort $(FLAT_MODES) func),$(foreach corner,$(FLAT_CORNERS),\
  $(eval $(call flat_session,$(mode),$(corner),$(FLAT_BUILD)/$(mode)/$(corner)/view.tsv,,$(call flat_view,$(corner))))))

# The slow view in the fast corner, for the comparison's failing case
$(eval $(call flat_session,func,fast_1p32V_m40C,$(FLAT_WRONG),,$(call flat_view,slow_1p08V_125C)))

# Flat slack of every mode and corner
.PHONY: flat-timing
flat-timing:
	@$(FLAT_MAKE) $(FLAT_TIMING_RESULTS) || true
	@$(FLAT_REPORT) timing $(FLAT_TIMING_RESULTS)

# Slack at every tile pin, flat against the tile's view, in every mode
.PHONY: flat-compare
flat-compare:
	@$(FLAT_MAKE) $(subst :, ,$(FLAT_PAIRS)) || true
	@$(FLAT_REPORT) compare --limit $(FLAT_LIMIT) $(FLAT_PAIRS)

# The comparison must fail when the fast run reads the tile's slow view, with more pins over the
# limit than the fast view gives, since the fast view's own comparison can fail as well
FLAT_TEST := $(FLAT_BUILD)/test
flat_over = sed -n "s/^FAIL flat-compare\/$(1)\/.*, \([0-9]*\) of [0-9]* pins over.*/\1/p" $(2)
# The reset assertion check must fail on a result whose assertion reaches a flop after the next edge
.PHONY: test-flat-assertion
test-flat-assertion:
	@$(FLAT_PYTHON) $(FLAT_ROOT)/tests/cases/flat_assertion_cases.py --report $(FLAT_ROOT)/scripts/flat_report.py \
	  --out $(FLAT_BUILD)/test-assertion

.PHONY: test-flat-compare
test-flat-compare:
	@$(FLAT_MAKE) $(FLAT_BUILD)/func/fast_1p32V_m40C/flat.tsv $(FLAT_BUILD)/func/fast_1p32V_m40C/view.tsv $(FLAT_WRONG) || true
	@mkdir -p $(FLAT_TEST)
	@status=0; \
	$(FLAT_REPORT) compare --limit $(FLAT_LIMIT) $(FLAT_BUILD)/func/fast_1p32V_m40C/flat.tsv:$(FLAT_WRONG) \
	  > $(FLAT_TEST)/wrong.log || status=$$?; \
	$(FLAT_REPORT) compare --limit $(FLAT_LIMIT) \
	  $(FLAT_BUILD)/func/fast_1p32V_m40C/flat.tsv:$(FLAT_BUILD)/func/fast_1p32V_m40C/view.tsv > $(FLAT_TEST)/right.log || true; \
	echo "[test] slow view in the fast corner:"; sed 's/^/    /' $(FLAT_TEST)/wrong.log; \
	if [ $$status -eq 0 ]; then \
	  echo "FAIL test-flat-compare: the comparison passed the slow view in the fast corner"; exit 1; fi; \
	if grep -q "no result\|unfinished\|stale" $(FLAT_TEST)/wrong.log $(FLAT_TEST)/right.log; then \
	  echo "FAIL test-flat-compare: a comparison could not run"; exit 1; fi; \
	figure=""; \
	for side in setup hold; do \
	  wrong=$$($(call flat_over,$$side,$(FLAT_TEST)/wrong.log)); \
	  right=$$($(call flat_over,$$side,$(FLAT_TEST)/right.log)); \
	  if [ -z "$$wrong" ] || [ "$$wrong" -le "$${right:-0}" ]; then \
	    echo "FAIL test-flat-compare: $$side has $${wrong:-no} pins over the limit with the slow view, $${right:-0} with the fast view"; \
	    exit 1; fi; \
	  figure="$$figure$${figure:+, }$$side $$wrong pins against $${right:-0}"; \
	done; \
	echo "PASS test-flat-compare: the slow view failed the fast comparison ($$figure with the fast view, over $(FLAT_LIMIT) ns)"

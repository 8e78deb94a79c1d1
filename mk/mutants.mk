# Equivalence proofs of tile mutants

MUTANTS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MUTANTS_BUILD ?= $(MUTANTS_ROOT)/build/mutants
MUTANTS_TIMEOUT ?= 240
MUTANTS_TILE_TIMEOUT ?= 1800
MUTANTS_MODELS ?= $(MUTANTS_ROOT)/tb/scan/sg13g2_slgcp_1.v

PROVE_MUTANT = TMPDIR=/tmp python3 $(MUTANTS_ROOT)/scripts/prove_mutant.py \
	--design designs/xtc_tile.json --models $(MUTANTS_MODELS) --timeout $(MUTANTS_TIMEOUT)

# A PWL offset register that loses its reset holds a stale value through reset, but the same
# reset clears slope_s2, and the first clock edge after reset loads both registers together.
# The stale offset is therefore only ever multiplied by zero. Neither abc pdr nor abc bmc3 found
# that on a bare miter within 4 minutes, so the invariant states it, together with equality of
# every other register. The invariant contains the equality of the outputs and is proved by
# k-induction, so the outputs are equal in every step.
MUTANTS_OFFSET_INVARIANT = --registers-equal \
	--lemma 'clean.slope_s2 == 0 || clean.offset_s2 == mutant.offset_s2'

# Mutant 29: g_lane[1].u_lane.u_gain.offset_s2 never reset, held while rst_n is low.
# The proof compares that PWL instance alone, as xtc_lane parameterizes it, with every input free,
# with its clock and reset free in a multiclock model and with rst_n low in the first step. The
# rest of the tile is the same logic on both sides and reads the instance only through term, and
# the tile's rst_n is the instance's. Equal terms in every step from reset therefore give equal
# tile outputs, without the whole-tile miter, which prove-mutant29-tile runs.
.PHONY: prove-mutant29
prove-mutant29:
	cd $(MUTANTS_ROOT) && $(PROVE_MUTANT) --name prove_mutant29 \
		--path 'g_lane[1].u_lane.u_gain' --register offset_s2 --change no-reset \
		--scope instance $(MUTANTS_OFFSET_INVARIANT) --out $(MUTANTS_BUILD)/mutant29

# Whole tile against the tile with mutant 29, as a bare miter under abc pdr; it did not decide
# in 1,800 s
.PHONY: prove-mutant29-tile
prove-mutant29-tile:
	cd $(MUTANTS_ROOT) && $(PROVE_MUTANT) --name prove_mutant29_tile \
		--path 'g_lane[1].u_lane.u_gain' --register offset_s2 --change no-reset \
		--scope top --engine 'abc pdr' --timeout $(MUTANTS_TILE_TIMEOUT) \
		--out $(MUTANTS_BUILD)/mutant29_tile

# The proof must find a counterexample on mutant 32, which the bench catches
.PHONY: test-prove-mutant29
test-prove-mutant29:
	$(MUTANTS_ROOT)/tests/cases/prove_mutant32.sh $(MUTANTS_BUILD)/cases/mutant32 \
		$(MUTANTS_OFFSET_INVARIANT)

# Mutant 3 at the top: a core reset while a row's first beat is in code_s0 of tile 0, and again
# in code_s1, then reloaded tables and two rows, every top output compared in every cycle
.PHONY: mutant3-top
mutant3-top:
	cd $(MUTANTS_ROOT) && python3 scripts/mutant_top_reset.py --out $(MUTANTS_BUILD)/top_reset

# The same run must fail on mutant 32, which the bench catches
.PHONY: test-mutant3-top
test-mutant3-top:
	cd $(MUTANTS_ROOT) && python3 scripts/mutant_top_reset.py --case --out $(MUTANTS_BUILD)/top_reset

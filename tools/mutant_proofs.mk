# Sequential proofs that the tile's surviving mutants change no output
# Included after tools/tools.mk and flow/tile/tile.mk, whose TILE_RTL,
# TILE_FUNC_SDC and synthesize it uses.

MUTANT_PROOFS := $(BUILD_DIR)/mutant_proofs
MUTANT_CASES := tests/cases/mutants

# Each mutant's patch with the net that holds its mutated logic. A dash
# compares every register group instead, for a mutant whose net differs in
# cycles where the registers that it enables load their own value anyway.
MUTANT_PROBES := tile_31_91:u_queue.drop_second tile_98:u_queue.write_second tile_99:- \
  top_27:u_assembler.two_words

# The second word's enable of top mutant 27 differs in cycles that load no
# valid word. Its proof shows that the enables agree wherever a valid word is
# loaded, then keeps the groups behind the enable in two copies.
mutant_where_top_27 := u_assembler.second_valid_next=1
mutant_separate_top_27 := u_assembler\.g_word_slice\[\d\]\.u_second\.q|u_queue\.g_entry\[\d\]\.g_data\[\d\]\.u_data\.q|u_queue\.g_head\[\d\]\.u_data\.q
mutant_free_top_27 := u_shifter\.g_data\[\d\]\.u_data\.q|u_assembler\.g_word_slice\[\d\]\.u_first\.q|u_assembler\.g_residue_slice\[\d\]\.u_residue\.q

# The testbench catches the control (tile mutant 16 of the release run), so
# its proof must end in a counterexample.
MUTANT_CONTROL := control_drop_first:u_queue.write_first

# Budgets in seconds: the equivalence checker's wall, and each ABC engine's
MUTANT_EQUIV_WALL ?= 1500
MUTANT_WALL ?= 1800

mutant_name = $(firstword $(subst :, ,$(1)))
mutant_probe = $(lastword $(subst :, ,$(1)))
mutant_rtl = $(patsubst rtl/%,$(MUTANT_PROOFS)/$(1)/src/rtl/%,$(TILE_RTL))
MUTANT_NAMES := $(foreach entry,$(MUTANT_PROBES),$(call mutant_name,$(entry)))
MUTANT_CONTROL_NAME := $(call mutant_name,$(MUTANT_CONTROL))
MUTANT_RUN = KIT_SLOW_LIBS="$(KIT_SLOW_LIBS)" THREADS=$(THREADS) MUTANT_WALL=$(MUTANT_WALL) \
  MUTANT_EQUIV_WALL=$(MUTANT_EQUIV_WALL) tools/mutant_proof.sh

.PHONY: mutant-proofs

$(MUTANT_PROOFS)/original/reference.json: $(TILE_RTL) tools/mutant_proof.sh scripts/clock_gates_as_enables.py
	$(MUTANT_RUN) reference $(@D) $(abspath $(TILE_RTL))

# $(1) mutant, $(2) probe. The synthesis call expands only in the recipe,
# because its lines would otherwise be read as make's own.
define mutant_rules
$(MUTANT_PROOFS)/$(1)/src/stamp: $(MUTANT_CASES)/$(1).patch $(TILE_RTL)
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp -r rtl $$(@D)/rtl
	patch -d $$(@D) -p1 -s --no-backup-if-mismatch < $$<
	touch $$@

$(MUTANT_PROOFS)/$(1)/reference.json: $(MUTANT_PROOFS)/$(1)/src/stamp tools/mutant_proof.sh \
  scripts/clock_gates_as_enables.py
	$(MUTANT_RUN) reference $(MUTANT_PROOFS)/$(1) $(abspath $(call mutant_rtl,$(1)))

$(MUTANT_PROOFS)/$(1)/synth/netlist.v: $(MUTANT_PROOFS)/$(1)/src/stamp tools/synth.tcl $(TILE_FUNC_SDC)
	$$(call synthesize,carvel_tile,$(call mutant_rtl,$(1)),$(TILE_FUNC_SDC),$(MUTANT_PROOFS)/$(1)/synth)

$(MUTANT_PROOFS)/$(1)/eqcheck.txt: $(MUTANT_PROOFS)/$(1)/synth/netlist.v \
  $(MUTANT_PROOFS)/original/reference.json tools/mutant_eqcheck.yaml.in
	$(MUTANT_RUN) eqcheck $(MUTANT_PROOFS)/$(1) $(MUTANT_PROOFS)/original

$(MUTANT_PROOFS)/$(1)/lockstep.txt: $(MUTANT_PROOFS)/$(1)/reference.json \
  $(MUTANT_PROOFS)/original/reference.json scripts/mutant_lockstep.py scripts/aiger_replay.py
	$(MUTANT_RUN) lockstep $(MUTANT_PROOFS)/$(1) $(MUTANT_PROOFS)/original $(2) \
	  '$(or $(mutant_where_$(1)),-)' '$(or $(mutant_separate_$(1)),-)' '$(or $(mutant_free_$(1)),-)'
endef

$(foreach entry,$(MUTANT_PROBES) $(MUTANT_CONTROL), \
  $(eval $(call mutant_rules,$(call mutant_name,$(entry)),$(call mutant_probe,$(entry)))))

# Every mutant must be proved equal and the control must differ. The
# equivalence checker's verdicts are shown beside them but not required,
# because its search ends undecided on every mutant within its budget.
mutant-proofs: $(foreach name,$(MUTANT_NAMES) $(MUTANT_CONTROL_NAME), \
  $(MUTANT_PROOFS)/$(name)/eqcheck.txt $(MUTANT_PROOFS)/$(name)/lockstep.txt)
	@status=0; \
	for name in $(MUTANT_NAMES) $(MUTANT_CONTROL_NAME); do \
	  echo "== $$name"; cat $(MUTANT_PROOFS)/$$name/eqcheck.txt $(MUTANT_PROOFS)/$$name/lockstep.txt; \
	done; \
	for name in $(MUTANT_NAMES); do \
	  grep -q "^verdict: proved equal" $(MUTANT_PROOFS)/$$name/lockstep.txt || { echo "$$name: not proved"; status=1; }; \
	done; \
	grep -q "^verdict: counterexample" $(MUTANT_PROOFS)/$(MUTANT_CONTROL_NAME)/lockstep.txt \
	  || { echo "$(MUTANT_CONTROL_NAME): the control was not found to differ"; status=1; }; \
	exit $$status

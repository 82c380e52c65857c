# Tool rules of the mutant equivalence runs

# Equivalence of a changed RTL copy, for tests/mutants
MUTANT_EQUIV = $(ROOT)/tools/mutant_equiv.sh
MUTANT_EQUIV_ENV = SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE)

# The team's tools and how each step calls them

ifndef TOOLS_MK
TOOLS_MK := 1

SYNTH_EXE := gatesyn
PNR_EXE := $(shell command -v laypnr)

THREADS ?= 8

# A layout session running one Tcl script
PNR_RUN = $(PNR_EXE) -no_init -threads $(THREADS) -exit

# The flow's Makefile with this layout tool, and its repair on extracted
# wires for the step after routing
ORFS_TOOLS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) ROUTED_REPAIR_TCL=$(abspath tools/routed_repair.tcl)
ROUTED_REPAIR = tools/routed_repair.tcl

# Hold repair before routing, sourced by both levels' hooks
HOLD_REPAIR_FILE = tools/hold_repair.tcl
HOLD_REPAIR = HOLD_REPAIR_TCL=$(abspath $(HOLD_REPAIR_FILE))

# Bound on the clock tree's skew, in the library's time unit
# The tree builder spends skew on timing unless this bounds it, and
# OpenROAD's builder has no such option.
pnr_skew_bound = -max_skew $(1)

# Synthesis of one level
# $(1) top module, $(2) RTL files, $(3) SDC, $(4) result folder
define synthesize
mkdir -p $(4)
SYNTH_TOP=$(1) SYNTH_RTL="$(abspath $(2))" SYNTH_SDC=$(abspath $(3)) SYNTH_SDC_DIR=/opt/signoff \
SYNTH_OUT=$(abspath $(4)) SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(KIT_SLOW_LIBS)" \
SYNTH_LEFS="$(KIT_LEFS)" SYNTH_DONT_USE="$(KIT_DONT_USE)" \
$(SYNTH_EXE) tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }
endef

# Equivalence of a netlist with the RTL, in functional mode
# $(1) top module, $(2) RTL files, $(3) netlist, $(4) work folder,
# $(5) synthesis stages as hints, $(6) output ports that scan adds,
# $(7) Liberty of hardened blocks, if any
define equivalence
KIT_SLOW_LIBS="$(KIT_SLOW_LIBS) $(abspath $(7))" THREADS=$(THREADS) tools/equivalence.sh $(1) $(abspath $(4)) $(abspath $(3)) $(abspath $(5)) "$(6)" $(abspath $(2))
endef

endif

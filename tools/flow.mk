# Tool commands for the Makefile. Synthesis is gatesyn, layout is laypnr
# (OpenROAD's Tcl), equivalence is eqcheck, and pictures are drawn by openroad.

SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
TIMER = laypnr
DRAW = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit
EQUIVALENCE = tools/equiv.sh
EQUIVALENCE_RELEASE = tools/equiv_release.sh

# Versions go into every stage's stamp, so a new tool rebuilds the stages it runs.
SYNTHESIS_VERSION := $(shell gatesyn --version 2>&1)
LAYOUT_VERSION := $(shell laypnr --version 2>&1)
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>&1)

# The GDS is merged by KLayout's Python module, and the routed picture is cut
# to 64 colours by ImageMagick, which keeps it small enough to commit.
GDS_MERGE = $(PYTHON_EXE)
PALETTE = convert -colors 64
GDS_MERGE_VERSION := $(shell $(PYTHON_EXE) -c 'import klayout; print("klayout", klayout.__version__)' 2>&1)

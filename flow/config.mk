export DESIGN_NAME = mmcs
export DESIGN_NICKNAME = mmcs
export PLATFORM = asap7

# design sources
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# synthesis
# RVT stays loaded because the clock gate wrapper instantiates ICGx1_ASAP7_75t_R.
# The mapper sees LVT alone: DONT_USE_CELLS on the command line bars RVT and SLVT.
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
# Multipliers and their trees are flattened into their lane, so that the constant rows of
# the Booth encoding propagate through the full adders. Lanes and the arm stage stay whole.
export SYNTH_MINIMUM_KEEP_SIZE = 5000
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R *_ASAP7_75t_SL

# Tool commands of the own checks

CHECK_THREADS ?= 4

# Four-state simulation, with no delays
# $(call check_simulate,TOP,SOURCES,CELL LIBRARIES,PLUSARGS). The cell files are read as
# libraries, so only the cells that a netlist uses are built.
check_simulate = poppy sim --threads $(CHECK_THREADS) --top $(1) -nospecify $(2) $(addprefix -v ,$(3)) $(4)

# Cycle-based build of the top-level testbench with the activity harness
# $(call check_activity_build,BUILD FOLDER,SOURCES). Registers start from random values.
check_activity_build = poppy verilate --cc --exe --build --timing --trace-saif --trace-underscore \
  -j $(CHECK_THREADS) --build-jobs $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module pbch_decoder_tb -Mdir $(1) -o activity $(2)

# Level of the testbench's dut in the simulator's activity files
CHECK_ACTIVITY_SCOPE = TOP/pbch_decoder_tb/dut

# Layout database scripts
CHECK_LAYOUT = laypnr -threads $(CHECK_THREADS) -exit

# Files whose change reruns the checks that use each tool
CHECK_TOOL_FILES = tools/checks_tools.mk

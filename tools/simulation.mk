# SIMULATION
SIM_THREADS ?= 4
SIM_TIMEOUT_S ?= 900
SIM_CELL_MODELS := $(addprefix $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/,primitives.v sky130_fd_sc_hd.v)
SIM_MACRO_MODELS := $(sort $(wildcard tb/models/*.v))

# The kit's functional models are read as a library, so that only the cells in use are built.
# Their flops switch one unit (1 ns) after the clock, so that a clock tree of zero-delay buffers
# never races the data it clocks.
# RTL_DEFINES chooses a derivative, none for the four-bank block.
SIM_OPTIONS := -DFUNCTIONAL -DUNIT_DELAY=\#1 $(addprefix -D,$(RTL_DEFINES)) $(addprefix -v ,$(SIM_CELL_MODELS)) $(SIM_MACRO_MODELS)

# $(call simulate,sources with the bench last,top,work folder,plusargs)
# The simulator runs in four states and exits 1 on $error. The log is simulation.log in the work
# folder, and the exit status is 124 after SIM_TIMEOUT_S.
simulate = mkdir -p $(3) && printf '%s\n' $(SIM_OPTIONS) $(1) > $(3)/sources.f && \
	timeout --kill-after=10 $(SIM_TIMEOUT_S) $(SIM_EXE) sim -f $(3)/sources.f --top $(2) -nospecify \
	--threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(4) > $(3)/simulation.log 2>&1

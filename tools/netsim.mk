# Simulator command lines for the netlist checks of scripts/netsim.mk

NETSIM_TOOL ?= poppy

# four-state gate-level run of a routed netlist, without timing
NETSIM_RUN = $(NETSIM_TOOL) sim -nospecify --top tb

# the kit's cell models, as a library beside the bench's own clock gate
NETSIM_CELLS = $(CELL_VERILOG)/sg13g2_udp.v -v $(CELL_VERILOG)/sg13g2_stdcell.v

# every flop starts at a random value: seed
NETSIM_RANDOM_START = -initreg random:$(1)

# four-state run of the RTL with a probe module as a second top: file list, probe module
NETSIM_PROBE_RUN = $(NETSIM_TOOL) sim --seed 1 --top tb --top $(2) -f $(1)

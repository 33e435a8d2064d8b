# ============================================================================
# netlist_sim.mk
# Simulator and layout commands of the netlist checks
# ============================================================================
# Needs tests/netlist.mk for the folders and the thread count.

# Netlist of a DEF, and flat timing, in the layout tool
NETLIST_PNR          = laypnr -no_init -no_splash -threads $(NETLIST_THREADS) -exit

# Four-state run of a netlist bench with the kit's cell models and no timing.
# Arguments: file list, top module, include folder, plusargs.
netlist_sim          = poppy sim -f $(1) --top $(2) +incdir+$(3) --timescale 1ns/1ps -nospecify \
                       --threads $(NETLIST_THREADS) --build-threads $(NETLIST_THREADS) \
                       --cache $(NETLIST_DIR)/cache $(4)

# String macro of a bench, as a line of its file list. The quotes are escaped
# so that the simulator keeps them when it reads the list.
netlist_define       = '+define+$(1)=\"$(2)\"'

# $(1) is the file list that the check's script writes
SIMULATION_THREADS := 4

# scan shift on a netlist, specify blocks ignored
SCAN_SIMULATION = poppy sim -f $(1) --top scan_shift_tb -nospecify --threads $(SIMULATION_THREADS)

# four-state run of the RTL from an unknown start
RESET_SIMULATION = poppy sim -f $(1) --top reset_x_tb --threads $(SIMULATION_THREADS)

# simulator runs of the own checks: $(1) is a file list written by the check's script
SIMULATION_THREADS := 4

# scan shift on a netlist, with the kit's cell models and their specify blocks left out
SCAN_SIMULATION = poppy sim -f $(1) --top scan_shift_tb -nospecify --threads $(SIMULATION_THREADS)

# four-state run of the RTL from an unknown start
RESET_SIMULATION = poppy sim -f $(1) --top reset_x_tb --threads $(SIMULATION_THREADS)

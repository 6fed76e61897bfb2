# Simulator command of the top's gate-level bench runs (scripts/gatesim.mk)
# Poppy runs the kit's cell models four-state from X. $(1): the run's folder, which holds
# netlist.f and bench.f.
gatesim_command = $(POPPY) sim -f $(1)/netlist.f -f $(1)/bench.f --top rru_tb -nospecify $(POPPY_OPTIONS)

# eqcheck job: placed netlist against the RTL reference, with scan held off

set design $::env(EQ_DESIGN)
set libs [lmap lib $::env(EQ_LIBS) { format "'%s'" $lib }]

puts "input_paths:"
puts "  - \['golden/reference.v', 'golden/reference.v.boxes'\]"
puts "  - \['revised/netlist.v', 'golden/reference.v.boxes'\]"
puts "verilog_design1_top: '$design'"
puts "verilog_design2_top: '$design'"
puts "liberty_files: \[[join $libs {, }]\]"
puts "mode: replace"
puts "golden_x: free"
puts "coarse_cells: true"
puts "clock: \['clk', 'ring_clk'\]"
puts "control_rule: off"
puts "constants: {scan_en: 0}"
puts "hints: \['stages'\]"
puts "budget_wall_s: 1500"

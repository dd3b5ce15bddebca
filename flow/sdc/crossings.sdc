# CLOCK DOMAIN CROSSINGS
# The two clocks are asynchronous in function. Every path between them ends
# in one of the groups below or in func.sdc, each bounded to one core period
# without clock latency and free of hold checks. A crossing left out of the
# groups is timed as synchronous and fails, so a new one shows up at once.
# In shift every flop takes its scan input, so these functional paths carry
# nothing there and keep the same bounds.
set crossing_bound 8.51

# Synchronizer first stages
# Levels, Johnson and Gray counts that change one bit at a time.
set level_sync [get_cells -hierarchical *.stage1* -filter "full_name !~ *.u_pin_sync.*"]
set level_sync_d [get_pins -of_objects $level_sync -filter "direction == input && name == D"]
set_max_delay $crossing_bound -ignore_clock_latency -to $level_sync_d
set_false_path -hold -to $level_sync_d

# Cell FIFO words
# The core reads a cell place only after its write pointer has passed the
# synchronizer, two or more core cycles after the place was last written,
# so the words are stable at the core's flops.
set fifo_words [get_cells -hierarchical {*.g_place*.hdr* *.g_place*.perr* *.g_place*.payload*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]
set_false_path -hold -from $fifo_words -to [get_clocks core_clk]

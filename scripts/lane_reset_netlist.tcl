# Macros and clock cells stay as cells with their pins. Constants are folded and unused logic is
# removed, but no flop is merged or moved, so that every register bit of the RTL is one flop bit.
foreach lib $::env(LANE_RESET_LIBS) {
  yosys read_liberty -lib $lib
}
yosys read_slang --top lcf_lane --ignore-assertions \
  --blackboxed-module lcf_clock_mux --blackboxed-module lcf_clock_gate {*}$::env(LANE_RESET_FILES)
yosys hierarchy -check -top lcf_lane

# SINGLE-BIT LOGIC
# Flops stay word cells, which keep the register's name
yosys proc
yosys flatten
yosys memory_collect
yosys memory_map
# A second pass maps the adders that the first one made
for {set pass 0} {$pass < 2} {incr pass} {
  yosys techmap {t:$*ff*} {t:$*latch*} {t:$sr} %u %u %n
}
yosys opt_expr
yosys opt_clean
yosys setattr -unset src
yosys write_json $::env(LANE_RESET_JSON)

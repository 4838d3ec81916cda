# Shift paths' hold on a branch of their own. A flop's scan input hangs on the previous
# flop's output net beside its functional loads, and hold repair buffers the violating
# loads together, so that a delay meant for a shift path can land on a functional path
# (four delay cells on the merger's pick path in runs/top-route-1, -1.34 ns of setup).
# Each scan input that misses hold by SCAN_HOLD_MARGIN and shares its net gets a buffer of
# its own first; hold repair then adds its delay behind that buffer alone.
estimate_parasitics -placement
set count 0
set margin $::env(SCAN_HOLD_MARGIN)
foreach pin [get_pins -hierarchical */SCD] {
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || $slack >= $margin} {
    continue
  }
  set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]
  if {[llength $loads] < 2} {
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pin -buffer_name scanhold_$count
  incr count
}
puts "scan hold: $count scan inputs moved to a branch of their own"

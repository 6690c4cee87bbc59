# Before repair: a fanout limit for this session only. The scan enable
# reaches about 2,900 pins across all four channels. Without a limit the
# resizer strings load buffers into a chain about forty deep (1.9 ns), with
# one it builds a tree.
set_max_fanout $::env(CIVET_MAX_FANOUT) [current_design]

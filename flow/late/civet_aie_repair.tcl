# The partitions' flops are clocked up to about 100 ps before the top's, so
# their outputs need more hold buffers than the resizer's default allowance
# of 20% of the instances (RSZ-0060 after 3,354). The flow's repair step is
# wrapped once per session to pass a larger allowance.
#
# The kit's hold buffers (HB1xp67 to HB4xp67, LVT and RVT) are free for
# that repair alone; the platform's *xp* pattern bars them everywhere else.
# With buffers only, each stream input took about four of them: the third
# pass placed 1,001 hold buffers among the 258 stage-1 flops of cw's north
# end (2,378 cells, 55.7% of its 40 um by 11.88 um), where the detailed
# router then worked through thousands of violations, and the second pass's
# hold buffers took 10.37% of the top's cell area.
if {[info commands civet_flow_repair_timing] eq ""} {
  rename repair_timing_helper civet_flow_repair_timing
  proc repair_timing_helper {args} {
    set hold_cells [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
    unset_dont_use $hold_cells
    civet_flow_repair_timing -max_buffer_percent 60 {*}$args
    set_dont_use $hold_cells
  }
}

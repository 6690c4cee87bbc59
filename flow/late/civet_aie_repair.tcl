# The partitions' flops are clocked up to about 100 ps before the top's, so
# their outputs need more hold buffers than the resizer's default allowance
# of 20% of the instances (RSZ-0060 after 3,354). The flow's repair step is
# wrapped once per session to pass a larger allowance.
if {[info commands civet_flow_repair_timing] eq ""} {
  rename repair_timing_helper civet_flow_repair_timing
  proc repair_timing_helper {args} {
    civet_flow_repair_timing -max_buffer_percent 60 {*}$args
  }
}

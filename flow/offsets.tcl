# ============================================================================
# offsets.tcl : scheduled clock offsets of the tree sinks
# ============================================================================
# One entry a group of sinks: instance name pattern, or instance/pin for one
# clock pin of a macro, offset from the clock's mean register arrival in ps
# (early is negative), and the paths it serves. The first matching entry
# wins.
# Example: {"u_read_align.g_port_rf*" -80 "release path"}
# A pattern with brackets is braced and escaped, {{name\[0\]*} -55 "..."};
# bare, list parsing drops the escapes and the brackets become a set.

set clock_offsets {
  {u_write_buffer.u_sram_b.u_macro 0 "setup into write buffer macro B, at the nearest leaf: its pins face east, so the shared write data and address nets reach them around both macros (route-5: -54.6 ps at SS, the last wire 110 to 140 ps, macro B clocked -25.5 ps from the mean); its data arrive late, so its hold needs no early clock (a later tap is not built)"}
  {u_write_buffer.u_sram_*.u_macro -50 "write data and address hold into the write buffer macros, and their read data into the write FIFOs"}
  {u_link_tx.next_seq_q* -80 "launch of the release path: link TX next sequence registers into the port 0 queue RFs' read enables (route-14: -38.9 ps at SS, launch clock at 396.5 ps against the RFs' rclk at 315.5 ps; paths into these registers had 200 ps or more, paths out of them to the beat registers 19 ps or more)"}
  {{u_read_align.g_port_rf\[0\]*/rclk} 40 "setup into port 0's queue RF read enables, across the strip from link RX and TX (route-15: -33.5 ps at SS, launch clock at 397.2 ps against the RFs' rclk at 312.5 ps, hung one level above its leaf; paths out of these RFs had 233 ps or more at the tree stage, and read clock hold 102 ps)"}
  {u_link_tx.acked_seq_q* -80 "launch of the release path: link TX acknowledge registers into the port 0 queue RFs' read enables (route-3: -82.2 ps at SS, 27 cells across the strip; paths into these registers had 184 ps or more)"}
}

# Skew schedule of the partition

# Each group gives its clock, its offset in ps from the mean arrival at the
# clock's registers at the slow corner, and its clock pins. The last-value
# macros run early for their read path into the packer, and the stream FIFO's
# write clock runs early so that its 50 ps input hold needs no buffers.
set skew_schedule {
  last_value_macros ch_clk -100 {u_delta.u_store_high.u_ram/clk u_delta.u_store_low.u_ram/clk}
  stream_fifo_write ch_clk -60  {u_strm_fifo.u_store_high.u_rf/wclk u_strm_fifo.u_store_low.u_rf/wclk}
}

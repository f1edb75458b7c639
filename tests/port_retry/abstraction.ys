# ============================================================================
#  abstraction.ys    Flops kept for the mutant 24 proof
# ============================================================================

# Every other flop, latch and memory is cut, so its output takes any value in
# every step. The lookup path keeps the data port, the clock gates and reset
# synchronizers, the arbiter and lookup stages of the cache and the CAM and
# forward stages of the write buffer.

# ----------------------------------------------------------------------------
#  Kept state
# ----------------------------------------------------------------------------

select -set keep c:$driver$u_xip.u_port_d.* c:$driver$u_xip.u_clocks.* t:$dlatch %u %u
select -set keep @keep c:$driver$mutant_inflight_q c:$driver$started %u %u

select -set keep @keep c:$driver$u_xip.u_cache.last_port_q c:$driver$u_xip.u_cache.busy_q %u %u
select -set keep @keep c:$driver$u_xip.u_cache.s2_valid_q c:$driver$u_xip.u_cache.s2_port_q %u %u
select -set keep @keep c:$driver$u_xip.u_cache.s2_device_q c:$driver$u_xip.u_cache.s3_valid_q %u %u
select -set keep @keep c:$driver$u_xip.u_cache.s3_port_q c:$driver$u_xip.u_cache.s3_device_q %u %u

select -set keep @keep c:$driver$u_xip.u_wbuf.l2_valid_q c:$driver$u_xip.u_wbuf.l2_port_q %u %u
select -set keep @keep c:$driver$u_xip.u_wbuf.l2_device_q c:$driver$u_xip.u_wbuf.cam_match_q %u %u
select -set keep @keep c:$driver$u_xip.u_wbuf.f3_valid_q c:$driver$u_xip.u_wbuf.f3_port_q %u %u
select -set keep @keep c:$driver$u_xip.u_wbuf.f4_valid_q c:$driver$u_xip.u_wbuf.f4_retry_q %u %u
select -set keep @keep c:$driver$u_xip.u_wbuf.f4_port_q c:$driver$u_xip.u_wbuf.busy_q %u %u

# ----------------------------------------------------------------------------
#  Cut
# ----------------------------------------------------------------------------

cutpoint t:$aldff t:$dff t:$dlatch t:$mem_v2 %u %u %u @keep %d

# RVT BUFFERS
# The Vt step can give a clock buffer its RVT twin, which is slower, to bring sinks that the last routing left too
# early back into their window. Every session from that step on reads the RVT buffers' Liberty ahead of its
# database, so that such a twin links to its timing.
foreach corner $corners {
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
}

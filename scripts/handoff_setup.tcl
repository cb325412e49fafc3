set platform $::env(PLATFORM_DIR)
set views $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set corners $::env(HANDOFF_CORNERS)

# kit liberty warnings: arcs from output pins, RVT arcs that differ between corners, and
# the SRAM's one typical view at every corner
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
  suppress_message STA 1111
  suppress_message STA 1140
} else {
  suppress_msg 1212 1111 1140
}

# Each corner takes the kit's libraries by its tag (SS, TT, FF). The SRAM has one typical
# view, which serves every corner.
proc read_corners {tags} {
  global platform
  define_corners {*}$tags
  foreach tag $tags {
    foreach vt $::env(ASAP7_USE_VT) {
      foreach file {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz} {
        read_liberty -corner $tag $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${tag}_nldm] $file]
      }
    }
    read_liberty -corner $tag $platform/lib/NLDM/fakeram7_128x64.lib
  }
}

# ============================================================================
# bench_readback_whole_bucket.tcl  Readback that reads every shadow macro
# ============================================================================

# READ_SLOT enables the shadow macros of every slot, as READ_BUCKET does.
# The returned word is still the slot's own, so only the memory pin check
# can see it, at the bucket read that no fence or repair allows. Only the
# runs that read back a slot can show it.
lappend mutants {
  name    readback_bucket
  site    "tcam_tile_control.shadow_enable read as a whole bucket on READ_SLOT"
  macro   shadow
  expect  "read together at edge"
  runs    some
  edits {
    {rtl/tcam_tile_control.sv
     "        shadow_enable\[slot\] <= ((pin_write | pin_read_slot) & pin_slots\[slot\]) | pin_read_bucket | pin_copy;"
     "        shadow_enable\[slot\] <= (pin_write & pin_slots\[slot\]) | pin_read_slot | pin_read_bucket | pin_copy;"}
  }
}

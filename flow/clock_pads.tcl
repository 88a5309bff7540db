# Pads on a clock path, shared by the clock-tree stage and the ECO's latency trims

# remove_buffers can take the buffer behind a pad with it, so a pad is unhooked by hand: the pin
# that it drives goes back to the pad's input net, and the pad and its output net are deleted.
# load is the pin that the pad drives, and pattern the pad's name as the caller inserted it.
proc unhook_pad {load pattern} {
  set pad [[[$load getNet] getFirstOutput] getInst]
  if {![string match $pattern [$pad getName]]} {
    error "expected a pad before [[$load getInst] getName]/[[$load getMTerm] getName], found [$pad getName]"
  }
  set pad_net [$load getNet]
  set feed [[$pad findITerm A] getNet]
  $load disconnect
  $load connect $feed
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
}

# ==============================================================================
# extract_corners.tcl : parasitics of a written database as sign-off takes them
# ==============================================================================

# Sign-off extracts the written database in a session of its own and times
# the slow corner with 1.12 times the capacitance and the fast corner with
# 0.88 times. The same is done here, and each corner reads its own copy.
proc extract_corners { prefix odb { corners {} } } {
  global slow fast
  if { $corners == {} } {
    set corners [list $slow $fast]
  }
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=${prefix}_nominal.spef \
    openroad -no_init -exit flow/extract.tcl > ${prefix}_extract.log 2>@1
  set channel [open ${prefix}_nominal.spef r]
  set text [read $channel]
  close $channel
  foreach { corner scale } [list $slow 1.12 $fast 0.88] {
    if { $corner ni $corners } {
      continue
    }
    set copy [open ${prefix}_$corner.spef w]
    puts -nonewline $copy [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $copy
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

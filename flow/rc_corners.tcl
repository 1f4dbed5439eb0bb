# Extracted wires at the sign-off RC corners

# Read a SPEF for one corner with sign-off's capacitance scale
# Sign-off times the slow corner with maximum RC and the fast one with minimum RC, and
# its SPEFs carry a capacitance unit of 1.12 and 0.88 pF (run closure-2). Read at 1 pF,
# the flow's extraction of that run's final layout gave +0.180 ns on a path that
# sign-off missed by 0.327 ns; scaled, it gives -0.327 ns.
proc read_corner_spef {spef corner {sta_corner ""}} {
  set scale [dict get {slow 1.12 fast 0.88 typ 1} $corner]
  set scaled [file rootname $spef]_$corner.spef
  exec sed "s/^\\*C_UNIT 1 PF$/*C_UNIT $scale PF/" $spef > $scaled
  catch {exec grep -c "^\\*C_UNIT $scale PF$" $scaled} count
  if {$count != 1} {
    error "$spef has no capacitance unit of 1 PF to scale"
  }
  if {$sta_corner eq ""} {
    read_spef $scaled
  } else {
    read_spef -corner $sta_corner $scaled
  }
}

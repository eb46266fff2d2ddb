# Count of unconstrained timing endpoints, as check_setup reports them
#
# OpenROAD prints "There is 1 unconstrained endpoint." for one endpoint and
# "There are N unconstrained endpoints." for more, each followed with
# -verbose by one indented line per endpoint. The count is read from either
# form and must agree with the list; any other mention of unconstrained
# endpoints is an error, so that a changed message never reads as zero.
proc count_unconstrained_endpoints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set text [utl::teeStringEnd]
  set count 0
  set listed 0
  set in_list 0
  set headers 0
  foreach line [split $text "\n"] {
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?\.} $line -> count]} {
      incr headers
      set in_list 1
    } elseif {[regexp -nocase {unconstrained endpoint} $line]} {
      error "unparsed check_setup line: $line"
    } elseif {$in_list && [regexp {^\s+\S} $line]} {
      incr listed
    } else {
      set in_list 0
    }
  }
  if {$headers > 1} {
    error "check_setup reported unconstrained endpoints $headers times"
  }
  if {$listed != $count} {
    error "check_setup counted $count unconstrained endpoints and listed $listed"
  }
  return $count
}

# Plain hierarchical names

# Rename instances and nets whose slashes the clock tree builder escaped, as sign-off's export
# does. A SPEF and a netlist can then be read together with one form of every name.
proc plain_names {} {
  set block [ord::get_db_block]
  set named [concat [$block getInsts] [$block getNets]]
  set renamed 0
  foreach object $named {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
      incr renamed
    }
  }
  return $renamed
}

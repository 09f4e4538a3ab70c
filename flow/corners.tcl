# corners of the session
# the caller names them in $corners; the memories have one typical view, which serves every corner
# under the constraints' 10% derate
define_corners {*}$corners
foreach corner $corners {
  set upper [string toupper $corner]
  foreach lib [concat $::env(${upper}_LIBS) $::env(MACRO_${upper}_LIBS)] {
    read_liberty -corner $corner $lib
  }
}

# Partition pin groups

proc port_group {module port} {
  set patterns [dict get {
    sau_bank {xb_* xb rt_* rt l2_* l2}
    sau_pack {pk_in_* pk_in pk_out_* pk_out}
  } $module]
  foreach {pattern group} $patterns {
    if {[string match $pattern $port]} { return $group }
  }
  return others
}

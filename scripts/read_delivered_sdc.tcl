# Reads a mode's SDC from a folder of delivered constraints as an integrator
# would: from a scratch folder outside the project, failing on any file that
# it sources from elsewhere.
proc read_delivered_sdc {folder mode} {
  set ::delivered [file normalize $folder]
  rename ::source ::tcl_source
  proc ::source {args} {
    set file [file normalize [lindex $args end]]
    if {[file dirname $file] ne $::delivered} {
      error "the SDC sources $file, which is not among the delivered constraints"
    }
    uplevel 1 [list ::tcl_source {*}$args]
  }
  set here [pwd]
  set outside [exec mktemp -d]
  cd $outside
  set failed [catch {read_sdc $::delivered/$mode.sdc} message]
  cd $here
  file delete -force $outside
  rename ::source {}
  rename ::tcl_source ::source
  if {$failed} {
    error $message
  }
}

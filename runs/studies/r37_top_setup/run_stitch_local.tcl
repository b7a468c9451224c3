if {[catch {source build/probe/dhe_stitch_local.tcl} message]} {
  puts "ERROR $message"
  puts $::errorInfo
}

# Hang a read pointer second stage one buffer above its first stage's leaf
set block [ord::get_db_block]
set second NULL
foreach inst [$block getInsts] {
  if {[regexp {^u_noc_port/u_read_pointer_sync/q(\\?\[0\\?\].*)$} [$inst getName] -> bit]} {
    set second $inst
    set first [$block findInst u_noc_port/u_read_pointer_sync/first_stage$bit]
  }
}
if {$second eq "NULL" || $first eq "NULL"} {
  error "no stages of bit 0 of u_noc_port/u_read_pointer_sync"
}
set leaf [[$first findITerm CLK] getNet]
set driver [$leaf getFirstOutput]
if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
  error "the leaf [$leaf getName] has no buffer to climb past"
}
set above [[[$driver getInst] findITerm A] getNet]
set clock_pin [$second findITerm CLK]
$clock_pin disconnect
$clock_pin connect $above
puts "sync_stages: hung [$second getName] on [$above getName], above [[$driver getInst] getName], which drives its first stage's leaf [$leaf getName]"

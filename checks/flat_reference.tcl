# The top's budgets count from its own registers: the signoff helper's
# register list, as each read of /opt/signoff/sdc.tcl defines it, loses
# every register inside a partition copy.
if { [info commands ::clock_arrival::latencies_all] ne "" } {
  rename ::clock_arrival::latencies_all ""
}
rename ::clock_arrival::latencies ::clock_arrival::latencies_all

proc ::clock_arrival::latencies { {skip {}} } {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies_all $skip] {
    dict for {pin corners} $pins {
      if { ![string match u_channel* [sta::get_full_name $pin]] } {
        dict set found $clock $pin $corners
      }
    }
  }
  return $found
}

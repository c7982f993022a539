# the data buffer of drive 4 with the largest load under the check's 0.2 pF
# is made an sg13g2_buf_1: the load bound passes it, as it passed the buf_1 of
# run r21, and the slew bound must fail it
set_max_capacitance 0.10 [current_design]
sta::redirect_string_begin
report_check_types -max_capacitance -violators -digits 4
set text [sta::redirect_string_end]
set chosen ""
set chosen_cap 0.0
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+} $line -> name cap]} { continue }
  if {$cap >= 0.20} { continue }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin is_clock]} { continue }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] ne "sg13g2_buf_4"} { continue }
  if {$cap > $chosen_cap} {
    set chosen $cell
    set chosen_cap $cap
  }
}
if {$chosen eq ""} { error "slow_buffer: no sg13g2_buf_4 drives a data net of 0.10 to 0.20 pF" }
replace_cell $chosen [get_lib_cells */sg13g2_buf_1]
puts [format "slow buffer %s made sg13g2_buf_1 on %.4f pF" [get_full_name $chosen] $chosen_cap]

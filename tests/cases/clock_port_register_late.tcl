# a flop that miss0_valid reaches sees 60 ps more on its clock pin
set late_flop [lindex [get_fanout -from [get_ports miss0_valid] -endpoints_only -only_cells] 0]
set late_pin [get_pins -of_objects $late_flop -filter "direction == input && name == CLK"]
set late_driver [get_pins -of_objects [get_nets -of_objects $late_pin] -filter "direction == output"]
set_assigned_delay -net -from $late_driver -to $late_pin 60
puts "late clock pin: [get_full_name $late_pin]"

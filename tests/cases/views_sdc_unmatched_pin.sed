0,/-reference_pin \[get_pins {/s//-reference_pin [get_pins {no_such_/

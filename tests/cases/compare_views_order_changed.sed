# file: pollux_prml_pins_west.csv
s/^1,rst_adc_n,/1,adc_odd[7],/
t
s/^2,adc_odd\[7\],/2,rst_adc_n,/

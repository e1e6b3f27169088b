s/>>> error_shift/>>> ref_shift/
s/(error_shift == 4'd0)/(ref_shift == 4'd0)/

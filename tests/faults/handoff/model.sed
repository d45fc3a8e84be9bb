/pin("core_clk")/,/max_transition/ s/capacitance : [0-9.]*;/capacitance : 0.0159;/
/pin("s_axis_pix_tvalid")/,/^    pin(/ s/related_pin : "core_clk"/related_pin : "cfg_clk"/

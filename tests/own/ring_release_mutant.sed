# ring_node's GAIN stable flag resets to 1, so the clk side's synchronizer, which resets to 0, sees a change at the ring reset's release
87s/gain_stable    <= 1'b0;/gain_stable    <= 1'b1;/

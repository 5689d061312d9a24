s/assign take_retired = |(retired \& lower_ahead);/assign take_retired = 1'b0;/

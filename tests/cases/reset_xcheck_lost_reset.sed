/credits_owed <= 4'd8;/d

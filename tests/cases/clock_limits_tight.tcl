# limits far below any built tree, so that the clock report must fail
set insertion_limit 100
set skew_limit 5
set slew_limit 20

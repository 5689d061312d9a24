include = ["signoff/sf_slice.limits.toml", "signoff/sf_slice_common.toml"]
design = "design.json"

[files]
synth = "build/sf_slice/synth.v"
odb = "build/sf_slice/final.odb"
gds = "build/sf_slice/final.gds"

# faults of the STATUS error bits and the last-error record, each caught by the ecc run at both core periods
[[fault]]
name = "status_clear_wins_1000ps"
patch = "tests/cases/status_clear_wins.patch"
fails = "bench:run/test=ecc,seed=8"

[[fault]]
name = "status_clear_wins_937ps"
patch = "tests/cases/status_clear_wins.patch"
fails = "bench:run/test=ecc,seed=13,period_ns=0.9375"

[[fault]]
name = "status_saturated_ignored_1000ps"
patch = "tests/cases/status_saturated_ignored.patch"
fails = "bench:run/test=ecc,seed=8"

[[fault]]
name = "status_saturated_ignored_937ps"
patch = "tests/cases/status_saturated_ignored.patch"
fails = "bench:run/test=ecc,seed=13,period_ns=0.9375"

[[fault]]
name = "last_clear_wins_1000ps"
patch = "tests/cases/last_clear_wins.patch"
fails = "bench:run/test=ecc,seed=8"

[[fault]]
name = "last_clear_wins_937ps"
patch = "tests/cases/last_clear_wins.patch"
fails = "bench:run/test=ecc,seed=13,period_ns=0.9375"

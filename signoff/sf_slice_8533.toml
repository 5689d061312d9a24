include = ["signoff/sf_slice_8533.limits.toml", "signoff/sf_slice_common.toml"]
design = "design.json"

[files]
synth = "build/sf_slice/synth.v"
odb = "build/sf_slice/final.odb"
gds = "build/sf_slice/final.gds"

# the SDC's data transition and fanout limits, held by the electrical check
[timing]
max_slew_ns = 0.2
max_fanout = 24

# faults of the STATUS error bits and the last-error record, each caught by both ecc runs
[[fault]]
name = "status_clear_wins_seed8"
patch = "tests/cases/status_clear_wins.patch"
fails = "bench:run/test=ecc,seed=8"

[[fault]]
name = "status_clear_wins_seed13"
patch = "tests/cases/status_clear_wins.patch"
fails = "bench:run/test=ecc,seed=13"

[[fault]]
name = "status_saturated_ignored_seed8"
patch = "tests/cases/status_saturated_ignored.patch"
fails = "bench:run/test=ecc,seed=8"

[[fault]]
name = "status_saturated_ignored_seed13"
patch = "tests/cases/status_saturated_ignored.patch"
fails = "bench:run/test=ecc,seed=13"

[[fault]]
name = "last_clear_wins_seed8"
patch = "tests/cases/last_clear_wins.patch"
fails = "bench:run/test=ecc,seed=8"

[[fault]]
name = "last_clear_wins_seed13"
patch = "tests/cases/last_clear_wins.patch"
fails = "bench:run/test=ecc,seed=13"

# faults of the probe link and the registers, each against the mended RTL
[[fault]]
name = "early_ack_taken"
patch = "tests/cases/early_ack_taken.patch"
fails = "bench:run/test=biq_full,seed=7"

[[fault]]
name = "inject_setting_lost_seed8"
patch = "tests/cases/inject_setting_lost.patch"
fails = "bench:run/test=ecc,seed=8"

[[fault]]
name = "inject_setting_lost_seed13"
patch = "tests/cases/inject_setting_lost.patch"
fails = "bench:run/test=ecc,seed=13"

[[fault]]
name = "high_water_behind"
patch = "tests/cases/high_water_behind.patch"
fails = "bench:run/test=biq_full,seed=7"

# a rejected request ordered behind the requests to its set, caught by the same_set run
[[fault]]
name = "rejected_request_ordered"
patch = "tests/cases/rejected_request_ordered.patch"
fails = "bench:run/test=same_set,seed=6"

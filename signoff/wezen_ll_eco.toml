# Release 3.1 at the fast grade (core_clk 800 ps): release 3.0's layout with the functional ECO of
# eco/release_3_1.patch. signoff/wezen_ll_eco_base.toml judges the same build at the base grade.
include = ["signoff/wezen_ll.limits.toml", "signoff/wezen_ll_common.toml", "signoff/grade_fast.toml", "signoff/eco_common.toml"]
design = "$eco/src/design.json"

# taking the RTL change back out must fail the bench
[[fault]]
patch = "tests/cases/length_drop_undone.patch"
fails = "bench:run/test=crc_errors"

# faults that only frames, credits and counts of the full MTU reach, each failing a case of its own
[[fault]]
patch = "tests/cases/mtu_4096_floor_68.patch"
fails = "bench:run/test=grants"

[[fault]]
patch = "tests/cases/mtu_largest_frame_refused.patch"
fails = "bench:run/test=crc_errors"

[[fault]]
patch = "tests/cases/mtu_tx_last_word_low_bits.patch"
fails = "bench:run/test=vl15"

[[fault]]
patch = "tests/cases/mtu_admission_credits_6bit.patch"
fails = "bench:run/test=grants"

[[fault]]
patch = "tests/cases/mtu_high_limit_count_6bit.patch"
fails = "bench:run/test=tables"

[[fault]]
patch = "tests/cases/mtu_walker_weight_6bit.patch"
fails = "bench:run/test=tables"

[[fault]]
patch = "tests/cases/mtu_release_credits_bit10.patch"
fails = "bench:run/test=xbar_gap"

[[fault]]
patch = "tests/cases/mtu_fctbs_pktlen_bit10.patch"
fails = "bench:run/test=abort"

[[fault]]
patch = "tests/cases/mtu_eligible_request_6bit.patch"
fails = "bench:run/test=lane_errors"

[[fault]]
patch = "tests/cases/mtu_frame_count_bit8.patch"
fails = "bench:run/test=crc_errors"

[[fault]]
patch = "tests/cases/mtu_rewind_credits_6bit.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/cases/mtu_read_capture_index_8bit.patch"
fails = "bench:run/test=skew"

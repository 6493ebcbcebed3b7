# Release 3.2 at the fast grade (core_clk 800 ps): a new layout of the sources, which carry the
# crossbar transmit port's request and word ownership rules and ABR's exception for a length
# mismatch. signoff/wezen_ll_base.toml judges the same build at the base grade (941 ps).
include = ["signoff/wezen_ll.limits.toml", "signoff/wezen_ll_common.toml", "signoff/grade_fast.toml"]
design = "design.json"

[vars]
work = "build/flow"

[files]
synth = "$work/results/asap7/wezen_ll/base/1_2_yosys.v"
def = "$work/results/asap7/wezen_ll/base/8_vt.def"
gds = "$work/results/asap7/wezen_ll/base/8_vt.gds"

# release changes taken back out
[[fault]]
patch = "tests/cases/walker_prefetch_undone.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/length_drop_undone.patch"
fails = "bench:run/test=crc_errors"

[[fault]]
patch = "tests/cases/walk_row_choice_undone.patch"
fails = "bench:run/test=config"

[[fault]]
patch = "tests/cases/xbar_abort_request_undone.patch"
fails = "bench:run/test=abort"

[[fault]]
patch = "tests/cases/xbar_stray_word_undone.patch"
fails = "bench:run/test=xbar_gap"

[[fault]]
patch = "tests/cases/abr_length_mismatch_undone.patch"
fails = "bench:run/test=crc_errors"

# frames, credits and counts of the full MTU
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

# Release 3.0's abstract (outline, pins, pin order, supply pins), so that the chip can swap release
# 3.2 in. The start is that release's routed DEF reduced to its outline and pins.
[frozen]
start = "signoff/wezen_ll_3_0_abstract.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.2 is a new layout of release 3.0's function with five RTL corrections, at the same grades, behind the same abstract"

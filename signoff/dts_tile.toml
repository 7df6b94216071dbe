include = "signoff/dts_tile.limits.toml"
design = "designs/dts_tile.json"

[files]
synth = "build/dts_tile/1_synth.v"
odb = "build/dts_tile/6_final.odb"
gds = "build/dts_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dts_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dts_tile_shift.sdc"]

# Every tile port is registered at both ends, so each level keeps half the period of a
# path across the tile boundary.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.462]
output_ns = [0.0, 0.462]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after global placement, and the RTL ties scan_out low until then"

[power]
workload = "test=tile_workload"

# A seed FIFO whose credit count loses its reset sends no seed, so the
# bench's seed comparison must fail.
[[fault]]
patch = "tests/faults/seed_fifo_credit_reset.patch"
fails = "bench"

# Entry 101 of the reciprocal table one low changes the seeds of the probe
# triplets with a radius difference of 101 cm, so the tile_extremes run, which
# ends with the tile_reciprocal case, must fail.
[[fault]]
patch = "tests/faults/recip_table_entry_101.patch"
fails = "bench"

[[coverage.exclude]]
module = "dts_triplet_calc"
text = ["e_clamp ? {e_full[25]"]
reason = "E cannot leave 16 bits for a triplet that the enumerator issues: its third-layer window bounds abs(dp23 - dp12) by 255, and over every dr12, dr23 and dp12 the largest abs((D12 - D23) x RECIP(dr13)) >> 16 is then 32725 (dr12 1, dr23 2, dp12 -512, dp23 -257)"

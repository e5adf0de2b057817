# Review findings DR-1 to DR-9, each fix taken out again

[[fault]]
name = "dr1_alu_write_at_e4"
patch = "tests/faults/dr1_alu_write_at_e4.patch"
fails = "bench:run/test=simd_arith"

[[fault]]
name = "dr2_shift_not_scoreboarded"
patch = "tests/faults/dr2_shift_not_scoreboarded.patch"
fails = "bench:run/test=ring"

[[fault]]
name = "dr3_wrap_from_rs1"
patch = "tests/faults/dr3_wrap_from_rs1.patch"
fails = "bench:run/test=ring"

[[fault]]
name = "dr4_wait_line_not_held"
patch = "tests/faults/dr4_wait_line_not_held.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "dr5_core_id_zero"
patch = "tests/faults/dr5_core_id_zero.patch"
fails = "bench:run/test=mimd"

[[fault]]
name = "dr6_handshake_core_reset"
patch = "tests/faults/dr6_handshake_core_reset.patch"
fails = "bench:run/test=reset_core"

[[fault]]
name = "dr6_access_in_core_reset"
patch = "tests/faults/dr6_access_in_core_reset.patch"
fails = "bench:run/test=reset_core"

[[fault]]
name = "dr7_line_ignores_reservation"
patch = "tests/faults/dr7_line_ignores_reservation.patch"
fails = "bench:run/test=line_mem"

[[fault]]
name = "dr8_no_discard_after_reset"
patch = "tests/faults/dr8_no_discard_after_reset.patch"
fails = "bench:run/test=reset_core"

[[fault]]
name = "dr8_discard_only_at_power_up"
patch = "tests/faults/dr8_discard_only_at_power_up.patch"
fails = "bench:run/test=reset_core"

[[fault]]
name = "dr9_start_keeps_ring_state"
patch = "tests/faults/dr9_start_keeps_ring_state.patch"
fails = "bench:run/test=mode_switch"

# Line input, each mend taken out again

[[fault]]
name = "line_slot_of_the_moment"
patch = "tests/faults/line_slot_of_the_moment.patch"
fails = "bench:run/test=line_flow"

[[fault]]
name = "line_urgent_once_placed"
patch = "tests/faults/line_urgent_once_placed.patch"
fails = "bench:run/test=line_rate"

# Register port, the mend taken out again

[[fault]]
name = "cfg_host_reset_from_pin"
patch = "tests/faults/cfg_host_reset_from_pin.patch"
fails = "bench:run/test=reset_host"

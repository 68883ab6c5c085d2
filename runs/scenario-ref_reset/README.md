# Top-level dp reset while the reference is stopped

The ref_reset scenario sends 600 us of 2 Mcps. ref_clk and sync stop from
60 us to 360 us, the even tiles run at +50 ppm and the odd ones at -50 ppm,
and the next sync pulse comes at 420 us. At 200 us, while the link PLLs run
from loc_100, the host resets the dp domain alone through SOFT_RESET and
writes WINDOW in the first access after the release. Singles up to 15 us
after the tiles rejoin are excused, as in the resets scenario, and holdover
singles are compared on crystal, energy and the untimed flag. The scenario
failed on the holdover singles, as ref_loss did. The run was started with

```
python3 tb/top/run_top.py --scenario ref_reset --coverage --build BUILD
```

on commit 3ff8c68 with the testbench and runner of tb/top, model/scenario.py
and the uncommitted silence time-out default of 800 dp cycles in
model/datapath.py and rtl/builder/event_builder.v changed in the working tree.

## Results

| Quantity | Result |
|---|---|
| dp reset | at 200.50 us, receivers aligned and dp out of reset at 231.51 us, every tile rejoined at 251.11 us |
| First dp access after the release | WINDOW written 6.8 us after it and read back |
| Holdover singles without the untimed flag | 0 of 336 |
| Singles after the sync with the untimed flag | 0 of 253 |
| Holdover singles equal in crystal, energy and untimed flag | 13 |
| Exact singles outside the windows | 307 matched, latency mean 6.16 us, maximum 8.18 us |

```
tb_top: reset of domain bit 0 at 200.50 us, back at 231.51 us, rejoined at 251.11 us
tb_checker: 692 received (0 late), 830 expected, 193 missing, 330 excused, 164 unchecked, 221 mismatches
singles in holdover             336, 0 without the untimed flag
singles after the sync          253, 0 with the untimed flag
```

The design came back from the reset while the reference was stopped, and
the flags were right throughout. The holdover singles differ in energy from
the model's, as in runs/scenario-ref_loss, so the cause is the same open
difference between the RTL's holdover offsets and the model's, and this run
adds no separate fault.

## Second run on commit 505aca3

With the holdover offset rule shared by the RTL and the model (commit
505aca3, final testbench, model set written again), the dp reset came back
at 229.53 us and every tile rejoined at 251.03 us. 244 holdover singles
matched on crystal, energy and the untimed flag against 14 before, and 23
singles were missing and 24 wrong, against 193 and 221. The flags were right
in both runs. The rest is the same residue as in runs/scenario-ref_loss, and
the model does not know that the dp reset clears the offsets, so the
holdover singles after the reset can also differ for that reason.

```
tb_top: reset of domain bit 0 at 200.00 us, back at 229.53 us, rejoined at 251.03 us
tb_checker: 690 received (0 late), 829 expected, 23 missing, 247 excused, 107 unchecked, 24 mismatches
holdover singles matched        244 on crystal, energy and untimed flag
```

## Not checked

Counters are not compared, because the dp reset clears them.

## Third and fourth runs, traced, on commit 8551367

The scenario is now traced like ref_loss: the model takes the L stamp of every
mark, the alignment and epoch changes and the epoch return from the run's
trace, and run_top.py compares the singles with that second pass in every
bit (Verification, section 2.3). The dp reset forces every aligned level low
for its duration, so the second pass drops every tile at the reset as the
RTL does. Both runs were started with

```
python3 tb/top/run_top.py --scenario ref_reset --build BUILD
```

in private trees with the traced testbench, runner and model of commit 29c9616. The third run,
on commit 8551367, failed. When the reference
returned, tiles 0, 2 and 3 lost alignment at 394.33 us and tile 1 only at
405.90 us, and the correction engine of tiles 0 to 3 stopped at word 14 of a
frame of tile 1 and never read a frame again:

```
MISS 250 time marks of the stimulus never updated O while their tile was aligned, the first of tile 1 at 415.698 us
traced check                 636 received, 644 expected, 0 missing, 8 excused, 0 unchecked, 0 mismatches, 0 loose matches
run_top: ref_reset      verilator FAIL (checked again, verdict PASS, 1 misses)
```

The singles alone matched, because the second pass removes the marks that
never reached the offset sequencer, so the four tiles never rejoin in the
model either. Only the check of the missing marks caught the stop. Its cause
was the receiver's reset bridge, fixed by commit 09c3dd4 (runs/scenario-ref_loss).

The fourth run, on commit 09c3dd4, passed:

```
tb_top: reset of domain bit 0 at 200.30 us, back at 231.51 us, rejoined at 251.11 us
marks traced                   2436, 2436 holdover offsets equal to the model, 727 of them not zero
traced check                 687 received, 695 expected, 0 missing, 8 excused, 0 unchecked, 0 mismatches, 0 loose matches
singles in holdover             335, 0 without the untimed flag
singles after the sync          247, 0 with the untimed flag
holdover singles exact          278 of 335
run_top: ref_reset      verilator PASS (exit 0, verdict PASS, 478 s, ...)
```

| Quantity | 505aca3 | 8551367 | 09c3dd4 |
|---|---|---|---|
| Singles received | 690 | 636 | 687 |
| Holdover singles compared | crystal, energy, flag | every bit | every bit |
| Singles wrong and missing | 24 and 23 | 0 and 0, with 250 marks lost | 0 and 0 |
| Mark offsets equal to the model | | 2,184 of 2,184 | 2,436 of 2,436 |
| Untimed flags wrong | 0 | 0 | 0 |
| Latency, maximum | 8.18 us (3ff8c68) | | 10.59 us |

With the L of tile 3's marks from 100 us to 350 us one dp cycle late, 64
mark offsets differ, 29 singles are wrong and 29 are missing.

The line "holdover singles exact" counts the received holdover singles that
the traced check matched to a single of the second pass with check flag 1.
In the run of commit 29c9616, 53 of the other 54 matched singles of the
excused windows (check flag 0), one lay unmatched inside a window, and none
was wrong.

## Not checked

Counters are not compared, because the dp reset clears them. The singles
within the reset window and within 60 us of the loss and the return are
still excused.

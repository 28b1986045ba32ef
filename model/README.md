# DMAP reference model

The model computes, bit for bit, what `dmap` sends and counts for a given
order of accepted beats, feedback beats and register writes. It follows the
DMAP specification and knows nothing of cycles, so a case that depends on
the timing of two requests must order them with a wait. It needs only the
Python 3 standard library.

| file              | contents                                                     |
|-------------------|--------------------------------------------------------------|
| `dmap_model.py`   | descriptor and lane arithmetic, group framing, record writer, statistics, update engine, registers |
| `channel.py`      | Gray-mapped symbols (TS 38.211, section 5.1) through a gain and Gaussian noise, quantized to the 16-bit input format, with descriptors that state the noise or a scaled copy of it |
| `cases.py`        | writer of the testbench case files, driven in step with the model |
| `vectors.py`      | descriptors, factors and inputs for the arithmetic sweep: inputs near the thresholds and the clip limit, exact rounding ties, and the rounding edges of N0, T, R and S_M |
| `gen_cases.py`    | the thirteen testbench cases under `tests/cases` |
| `replay.py`       | runs a case's files back through a fresh model             |
| `study_delay.py`  | the factor over ten slots with late feedback, printed to `study_delay.out` |
| `study_settling.py` | the factor after each of three updates from three starting factors and at five SNRs, printed to `study_settling.out` |
| `test_*.py`       | unit tests of the model and a check that the committed cases are current |

## Use

| command                                   | result                              |
|-------------------------------------------|-------------------------------------|
| `python3 -m pytest -q model`              | unit tests, then a replay of every committed case |
| `python3 model/gen_cases.py`              | rewrites every case for SCALE_W 12  |
| `python3 model/gen_cases.py --scale-w 14 records` | one case for another scale width |
| `python3 model/replay.py tests/cases`     | replays every case                  |
| `python3 model/study_delay.py`            | the delay study                     |
| `python3 model/study_settling.py`         | the settling study                  |

The test case format (section "Cases") lists twelve of the cases, the
twelve runs of the sign-off bench, which holds no more. The thirteenth,
`reset_feedback`, runs from the same testbench as an extra bench of the
sign-off configuration (`[[extra_bench]]` in `signoff/dmap_common.toml`),
which the coverage and mutant checks run and the bench check does not. It
holds core resets while a feedback beat has been accepted and waits: in
step 1 the final beat of a record waits behind the beat before it, in step
2 the first beat of the next record waits behind the final beat of the one
before (the other clock phase); after each reset every status counter and
`STATUS` are read. Step 3 sends a record and its whole feedback after the
resets, reads its counts under HOLD and its table entry after the update.
Counting reads one entry a cycle, so a beat of 32 entries keeps the beat
behind it waiting for about 30 cycles after its transfer; the reset reaches
the logic within 5 cycles.

The cases hold expected LLRs for one SCALE_W, which is also the value that
the `VERSION` reads expect. They must be written again whenever SCALE_W
changes in the RTL or the model changes, and the unit tests fail until they
are.

## Readings of the specification

Where the specification leaves a choice, the model takes the reading below.
The cases avoid the others or accept both.

| subject                        | reading taken                                    |
|--------------------------------|--------------------------------------------------|
| slot parity of a record        | the parity after the toggle of its own SLOT group, so the first slot after a reset counts in banks 2 and 3 |
| group events                   | SLOT, record open and record close act at a group's first framed beat. No case sends a group that has flags but no data beats. |
| first buffer after a reset     | buffer 0                                         |
| a kept factor or limit         | equal to the value used by the record, and the table is written when either next value differs from the used one |
| record close                   | feedback is sent at least 32 cycles after the last recorded LLR beat, because the buffer becomes CLOSED up to 24 cycles after that beat |
| 64-QAM level spacing           | 10113, as listed, although 2^16 / sqrt(42) rounds to 10112 |
| feedback for a counted record  | a beat naming a record whose counting has ended counts in `FB_UNMATCHED`, also while its buffer is still COUNTING for the update. No case sends one before the update is over. |

A counted record's buffer turns FREE when the model runs its update, at the
end of counting, or when `CONTROL.HOLD` is cleared if the update was held.
The block keeps the buffer COUNTING until its update engine has finished the
record, up to UPDATE_BOUND cycles later. So after feedback the cases poll
`STATUS` until the update-busy bit is clear before they read `STATUS` or
open a record, and `cases.py` refuses a case that does not.

A record is made of whole REs, so the 256-QAM block of 9,125 LLRs in the
`records` case is 1,141 REs (9,128 LLRs), and a full record holds 9,556
entries, one fewer than the 9,557 that the entry words can hold. In every
case each slot finds a FREE or CLOSED buffer, so `REC_SKIP` stays at zero.

## Delay study

One layer carries a 9,216-LLR 16-QAM record in each slot. Its descriptors
state half of the true noise (0.125 against 0.25 at unit gain), so the
ideal factor is 512. The decoder's feedback for each record arrives one
slot late in the first run and two slots late in the second.

| feedback    | factor before the first update | factors written from the first update on | spread about 512 |
|-------------|--------------------------------|------------------------------------------|------------------|
| 1 slot late | 1024                           | 488 to 532                               | -4.7% to +3.9%   |
| 2 slots late| 1024                           | 494 to 532                               | -3.5% to +3.9%   |

The factor reaches the ideal value at the first update and stays within the
spread of the estimate from one record, with no overshoot. Records made
before the first update still carry the factor 1024 in their headers, so
they give the same next factor and not a second correction. The clip limit
goes to 32 at the first update and then rises by 8 in each slot whose
largest bin has no disagreement.

## Settling study

A QPSK layer on an AWGN channel gives LLRs that are exactly calibrated at
factor 1024: each is the true LLR scaled by c / 1024, rounded and clipped to
127, and the decoder returns the transmitted bits. Each update counts one
record of 9,556 entries, and the next record is made with the new factor.
The figures are the mean of 20 runs, from starting factors of 512, 1024 and
2048, at SNRs of -4 to 4 dB in 2 dB steps.

The largest deviations from 1024 over the five SNRs:

| starting factor | mean after update 1 | mean after update 3 | one run, update 1 | one run, update 3 |
|-----------------|---------------------|---------------------|-------------------|-------------------|
| 512             | -14.5%              | -6.5%               | -17.7%            | -12.2%            |
| 1024            | -7.3%               | -8.2%               | -16.3%            | -14.6%            |
| 2048            | -3.9%               | -7.5%               | +17.5%            | -15.4%            |

The loop holds near 1024 from any start, with no drift from update to
update. The mean runs low at the higher SNRs (940 to 962 after the third
update at 2 and 4 dB, against 990 to 1002 at -4 dB): the log ratio of a
bin's pooled counts falls short of the mean magnitude of its LLRs when the
true LLRs in the bin spread. The first update from 512 falls shortest,
since bin 1 then spans true LLRs of 2 to 5.5 nats.

Steps 8 to 11 of the `updates` case start at 2048 with LLRs
calibrated at 1024 and write 1088, 1022, 985 and 1001 in their four
updates. The earlier rule, with fixed bin centres, kept falling from the
second update on the same data (917, 752 and 721).

# Murphi runs of the jitter buffer models

Commit: `<commit>`

`make -f model/murphi/model.mk model` was run with rumur v2025.02.02 and gcc
12.4 (`-O2 -mcx16`), two checker threads and unpacked states, on the shared
15-core machine. All fifteen runs gave their expected result and the target
exited 0 after 7 min 29 s. The models, variants and findings are described in
`model/murphi/README.md`.

| Model | Variant | Expected | Result | States | Rules fired | Time |
|---|---|---|---|---|---|---|
| msg | 0 | no error | no error | 11,697,128 | 76,684,616 | 157 s |
| msg | 1 | slot written while it is played | as expected | 5,753 | 21,085 | 0 s |
| msg | 2 | duplicate verdict for a different packet | as expected | 5,671 | 18,890 | 0 s |
| msg | 3 | slot plays as data with the wrong packet | as expected | 1,292 | 2,837 | 0 s |
| msg | 4 | duplicate verdict for a different packet | as expected | 8,490 | 23,643 | 0 s |
| msg | 5 | playout reads a slot while it is written | as expected | 46 | 130 | 0 s |
| msg | 6 | one writer per slot | as expected | 1,913 | 5,802 | 0 s |
| msg | 7 | last read of a slot that the playout did not start | as expected | 4,771 | 16,784 | 0 s |
| pipe | 0 | no error | no error | 4,754,900 | 36,032,900 | 221 s |
| pipe | 1 | playout reads a slot while it is written | as expected | 1,941 | 5,214 | 0 s |
| pipe | 2 | playout reads a slot while it is written | as expected | 3,498 | 21,088 | 0 s |
| pipe | 3 | slot written while it is played | as expected | 114,988 | 506,454 | 3 s |
| pipe | 4 | playout reads a slot while it is written | as expected | 114,095 | 540,868 | 4 s |
| pipe | 5 | one writer per slot | as expected | 26,340 | 121,416 | 0 s |
| pipe | 6 | read starved | as expected | 24,334 | 97,268 | 0 s |

The pipeline model's 221 s is the closest run to the five-minute limit that
`run_model.sh` enforces, and a busier machine may push it over.

The state counts of the failing variants depend on the order in which the two
threads reach the first error, so they vary a little from run to run.

Every cover statement of the two passing runs was hit, so no rule of interest
was left unreachable:

```
msg  cover "accept" hit 1015376 times
msg  cover "duplicate" hit 177884 times
msg  cover "late or beyond" hit 5312988 times
msg  cover "reacquire" hit 831420 times
msg  cover "restarted far end adopted" hit 1091016 times
msg  cover "data at the sequence wrap" hit 37344 times
msg  cover "both ports writing" hit 38912 times
pipe cover "data played" hit 265440 times
pipe cover "reacquire" hit 129918 times
pipe cover "duplicate" hit 244960 times
pipe cover "late at the pointer" hit 25268 times
pipe cover "two ports on one group" hit 1472 times
```

## Full bit cleared with the pointer

With the slot-state table in RAM (specification, "Slot-state table") a last
read empties its slot in the cycle in which it moves the pointer, one cycle
before the old table's clear. The pipeline model now clears the full bit in
that cycle and no longer keeps the retiring slot for a cycle. Its stalls and
the other table accesses are unchanged. `make model-pipe` was run on top of
commit `043dc38` with the same rumur, gcc and options as above, on the shared
machine while other jobs ran. All seven variants gave their expected result.

| Variant | Expected | Result | States | Rules fired | Time |
|---|---|---|---|---|---|
| 0 | no error | no error | 4,752,704 | 36,008,852 | 277 s |
| 1 | playout reads a slot while it is written | as expected | 3,805 | 19,714 | 0 s |
| 2 | playout reads a slot while it is written | as expected | 6,106 | 31,410 | 1 s |
| 3 | slot written while it is played | as expected | 119,611 | 549,762 | 4 s |
| 4 | playout reads a slot while it is written | as expected | 119,464 | 587,732 | 4 s |
| 5 | one writer per slot | as expected | 16,486 | 67,390 | 1 s |
| 6 | read starved | as expected | 44,513 | 191,768 | 1 s |

Variant 0 has 2,196 states fewer than before and every cover statement was
hit as often as before. Its 277 s is 23 s under the five-minute limit of
`run_model.sh`, so a busier machine can time it out.

The message model is unchanged. A first `make model` on the loaded machine
stopped when message variant 0 reached the five-minute limit, and `make
model-msg` run again afterwards gave every expected result, variant 0 with
the same 11,697,128 states in 194 s.

## Earlier runs

The first message model had a region of 6 slots, a 4-bit sequence number and
two packets in flight per port. It ran past 10 minutes (more than 110 million
states) and was cut down to a region of 3 and one packet in flight per port,
with sequence numbers kept relative to the sender's. A 3-bit sequence number
was tried next. The checker then reported a duplicate of a different packet
that needs a network delay of a whole sequence wrap, which the real sizes
cannot reach, so the model keeps 4 bits. The first pipeline model stored
every bank word and ran past 5 minutes. It now keeps only the data of full
slots and of a slot being sampled. The checker also showed that the first
abstraction dropped a slot's data at a flush,
although the banks keep it, which made a correct read after a mode change
look wrong. Rumur's liveness check of the pipeline model did not finish in
five minutes and was replaced by the bounded wait of a read, which raised the
pipeline model from 2.9 to 4.8 million states.

## Not run

The models were not run with a single checker thread or with symmetry
reduction. The pipeline model checks progress only by the bounded wait (see
the README).

B1: first full bench run
========================

``signoff run signoff/sync_top.toml --only lock,design,bench`` on ``0b17820``
passed lock (2 of 2), design (14 of 14) and bench (14 of 14) in 37 s of
simulation. The workload run feeds one word every 6 cycles (24 times the
front end's rate) and printed ``FIGURE round_cycles 3330``, so
4 x 691,200 / 3,330 = 830 hypotheses a half-frame against the goal of 800.

Before this run the framing run had failed: a readback of table entry 255 in
the first cycles after reset returned the entry from before the reset. The
clear's data select used the unregistered clear flag while address and write
enable were registered, so the last clear write took the update data. The
flag is now registered with the write.

The real rate (one word every 144 cycles) is simulated only by the separate
test ``tests/unit/sync_top/run_wrap_rate.sh``, which is not part of the bench.

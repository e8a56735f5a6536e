Whole sign-off run of the partition on the current build
========================================================

The top's whole run 018 failed its ``levels`` check because no whole run of the partition had judged the
partition GDS of that build (run 012 judged the layout of commit 676112e's flow in another folder).
The partition of the current flow (built identically by the CI clones of commits 244d44c, 4a112fb and
0ff02e9) was therefore judged whole: ``signoff run signoff/mce_channel.toml -j 6 --record`` at commit
0ff02e9, 5,318 s beside a CI dry run.

It ends ``SIGNOFF PASS mce_channel: 28 passed``, with the figures of run 012: setup +26.8 ps and hold
+9.9 ps over four modes at both corners, die 30,831 um2, 59,674 synthesized cells, 59.2 mW.
Coverage, ir, bench, gatesim, drc, mutants and the timing audit (clocks, sdc, constrained, exceptions)
all pass.
The top's ``levels`` check, run alone on that build (``--only levels``), then passes.

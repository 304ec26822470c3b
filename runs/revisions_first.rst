Metal-only revisions on the rebuilt base
========================================

Run ``revisions_first`` rebuilt ``pnc`` from an empty build folder (a new machine, build/ a link to
an empty folder) and routed both metal-only revisions on its final database with the mappings of
commits 4d97f3f to ec616f6. Sign-off: **SIGNOFF PASS pnc_eco1** and **SIGNOFF PASS pnc_eco2**.
The base's own sign-off ran in the release run (runs/release_first.rst).

How it ran
----------

``make final views`` ran at commit 99e0ad0. No later commit touches an input of a base stage (they
change flow/eco1.tcl, flow/eco2.tcl, flow/revisions.mk, flow/signoff.sh and the Makefile's
``signoff`` target), so the base is what every later commit builds. Each base stage repeated the
figures of run ``clean_first`` at 8 threads: global route setup +9.3 ps, first ECO round +10.7 ps
(hold +5.8 ps at SS, -7.0 ps at FF), second round +10.8 ps (hold +13.8 and +4.0 ps), routing
clean-up 8 router violations on 7 nets to 0. This machine took 100 minutes from synthesis to the
views (detailed route 20 min, ECO rounds 16 and 24 min, clean-up 12 min).

The mappings were first judged by the trial step (``make eco1-trial``, ``make eco2-trial``) on the
base's global route, where sign-off's ``equiv`` check passed on both trial databases, and then
``pnc_eco2`` was routed once on the base's detailed route before its ECO rounds, where
``signoff --only frozen,equiv,routing`` passed (11, 6 and 5 items) with 0 router violations.

``pnc_eco1``
------------

``make eco1-layout`` (flow of commit 7d05091; its inputs are unchanged at ec616f6):
32 spare cells in 6 groups, 79 nets rerouted, 0 router violations, 15 minutes.
``signoff run signoff/pnc_eco1.toml --record``: **SIGNOFF PASS pnc_eco1**, 29 passed; antenna,
rebuilt, levels, faults and record not applicable (figures written to runs/signoff.csv).
Setup +10.7 ps at SS, hold +4.0 ps (the base's own worst paths); ``equiv`` 6 of 6 items;
``frozen`` 11 of 11. ``make eco1-scan``: 8 of 8 chains shift. ``make xor REVISION=pnc_eco1``:
0 differences on each of 33 layers (runs/pnc_eco1_xor.txt).

``pnc_eco2``
------------

First layout (commit 7d05091): 55 spare cells, 130 nets, 0 router violations. Its whole sign-off
run failed on ``electrical`` alone: the flag's way of about 300 um to the register read, driven by
one spare BUFx2, reached 372 ps of slew at SS (limit 320 ps) at one spare pin; setup passed at
+5.3 ps and hold at +4.1 ps, and DRC, LVS, ``equiv`` and ``frozen`` passed. Commit ec616f6 repeats
the flag every 80 um on spare buffers.

Second layout (commit ec616f6): 58 spare cells in 13 groups, 136 nets rerouted, 0 router
violations, 14 minutes; flow setup +5.4 ps. ``make eco2-scan``: 8 of 8 chains shift.
``make xor REVISION=pnc_eco2``: 0 differences on each of 33 layers (runs/pnc_eco2_xor.txt).
``signoff run signoff/pnc_eco2.toml --record``: **SIGNOFF PASS pnc_eco2**, 29 passed; antenna,
rebuilt, levels, faults and record not applicable. Setup +5.4 ps at SS (change 2's register read),
hold +4.0 ps; ``electrical`` 13 of 13; ``equiv`` 6 of 6; ``frozen`` 11 of 11; DRC and LVS pass.

Weakness found
--------------

A revision route (about 15 GB), the release clone's ECO round (about 15 GB) and a sign-off run
(about 10 GB, more during DRC) at once filled the machine's 47 GB: the kernel ended one revision
route and, later, the clone's second ECO round. Both were run again from their saved inputs. A
whole sign-off of the three levels therefore runs its two revision routes beside the base's
sign-off and nothing else (flow/signoff.sh).

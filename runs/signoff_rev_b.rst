Rev B sign-off at 8.51 ns
=========================

The Rev B round (``make revb``) timed the signed-off Rev A layout (R13) at 8.51 ns with its extracted parasitics and found nothing to mend, so it changed no cell::

    Rev B: setup slow +0.679, hold slow +0.176, hold fast +0.072, 0 setup and 0 hold misses
    ECO diff: 66697 standard cells at the start; 0 added, 0 removed, 0 resized, 0 moved
    ECO diff: 0.000 % of the standard cells touched (limit 5.0 %)

The whole sign-off of the Rev B configuration (``signoff/channelizer_revb.toml``) ran in the same ``make signoff`` of a clean checkout of 6c86e59 and gave SIGNOFF OPEN: every check passed except two, and both stand in signoff/pending as ``tool:`` rows.

- **frozen** refuses to run, because its start, Rev A's DEF, is byte for byte the Rev B DEF when the round changes nothing. We take this as a fault of the check for an empty ECO and let ``scripts/eco_diff.py`` stand in. That script was seen to fail on a DEF with a changed outline and 4,540 resized cells. The check was tried again with signoff 1.6d, on both the R12 and the R13 layouts, with the same answer.
- **goals** cannot judge ``eco_touched_pct``, whose figures come from the frozen check.

Setup slack at 8.51 ns was +0.601 ns by sign-off's extraction, hold +0.057 ns at fast, and the workload at the Rev B clock drew 102.3 mW. Rev B is not signed off, since only SIGNOFF PASS is. The run before this one (4ff338c, R12) ended SIGNOFF FAIL, with power and IR drop also failing because the workload ran at the Rev A period. That was fixed in 4905ab7.

Report lines
------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 22 s
    OPEN  frozen       0 of 1 items passed, 28 s
            error run: frozen.start is the final layout itself [open: tool: the check refuses its start as "the final layout itself", because the Rev B round changed no cell and the Rev B DEF equals Rev A's byte for byte; scripts/eco_diff.py stands in (0 of 67,121 standard cells added, removed, resized or moved; outline, pins and macros unchanged)]
    PASS  placement    3 of 3 items passed, 71 s
    PASS  bench        16 of 16 items passed, 75 s
    PASS  structure    7 of 7 items passed, 90 s
    PASS  grid         7 of 7 items passed, 116 s
    PASS  antenna      1 of 1 items passed, 133 s
    PASS  crossings    8 of 8 items passed, 227 s
    PASS  parasitics   3 of 3 items passed, 240 s
    PASS  electrical   19 of 19 items passed, 244 s
    PASS  macros       11 of 11 items passed, 248 s
    PASS  corners      12 of 12 items passed, 253 s
    PASS  slack        39 of 39 items passed, 254 s
    PASS  equiv        6 of 6 items passed, 274 s
    PASS  coverage     3 of 3 items passed, 277 s
    PASS  mutants      2 of 2 items passed, 383 s
    PASS  gatesim      24 of 24 items passed, 437 s
    PASS  exceptions   3 of 3 items passed, 440 s
    PASS  clocks       16 of 16 items passed, 441 s
    PASS  constrained  19 of 19 items passed, 441 s
    PASS  sdc          21 of 21 items passed, 443 s
    PASS  power        4 of 4 items passed, 732 s
    PASS  routing      6 of 6 items passed, 945 s
    PASS  rtl          7 of 7 items passed, 1034 s
    PASS  ir           2 of 2 items passed, 1152 s
    PASS  lvs          11 of 11 items passed, 1528 s
    PASS  drc          3 of 3 items passed, 1663 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        4 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN channelizer-revb (not signed off): 28 passed; open: frozen, goals; not applicable: rebuilt, levels, faults, record

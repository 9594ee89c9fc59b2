Rev B sign-off at 8.51 ns
=========================

The Rev B round (``make revb``) timed the signed-off Rev A layout at 8.51 ns with its
extracted parasitics and found nothing to mend, so it changed no cell::

    Rev B: setup slow +0.813, hold slow +0.106, hold fast +0.047, 0 setup and 0 hold misses
    ECO diff: 67121 standard cells at the start; 0 added, 0 removed, 0 resized, 0 moved
    ECO diff: 0.000 % of the standard cells touched (limit 5.0 %)

The whole sign-off of the Rev B configuration (``signoff/channelizer_revb.toml``, commit
4ff338c) gave SIGNOFF FAIL, with every check passed except four::

    ERROR frozen       0 of 1 items passed, 31 s
    PASS  slack        39 of 39 items passed, 384 s
    FAIL  power        3 of 4 items passed, 765 s
    ERROR ir           0 of 1 items passed, 765 s
    PASS  lvs          11 of 11 items passed, 1855 s
    PASS  drc          3 of 3 items passed, 1978 s
    ERROR goals        4 of 5 items passed, 0 s
    SIGNOFF FAIL channelizer-revb (not signed off): 26 passed; failed: frozen, power, ir, goals; not applicable: rebuilt, levels, faults, record

- **power and ir** failed because the configuration ran the workload at 8.85 ns while
  signing off at 8.51 ns. The configuration now gives the workload the Rev B period, and
  ``--only power,ir`` then passed (101.9 mW, IR drop within its limit).
- **frozen** refused to run: its start, Rev A's DEF, is byte for byte the Rev B DEF, since
  the round changed nothing. We take this as a fault of the check for an empty ECO, list it
  as a ``tool:`` row in signoff/pending, and let ``scripts/eco_diff.py`` stand in. That
  script was seen to fail on a DEF with a changed outline and 4,540 resized cells.
- **goals** could not judge ``eco_touched_pct``, whose figures come from the frozen check.

Setup slack at 8.51 ns was +0.737 ns by sign-off's extraction, hold +0.047 ns. Rev B is
not signed off until a whole run gives SIGNOFF PASS. With the two ``tool:`` rows, the next
whole run can give SIGNOFF OPEN at best.

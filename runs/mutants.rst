Mutant survivors
================

Sign-off draws 30 mutants over all modules and 20 more in control logic. The last whole
run (clean checkout of 6c86e59, the RTL with the second review's fixes) caught 27 of 30
and 19 of 20, against bars of 26 and 14, and the same draw on acb974c gave the same. Its
survivors are 17, 22, 28 and 108 below. Mutant 31 was proved equivalent in that draw. The
run before it (68aa5f3) caught 26 of 30 and 19 of 20.
Two survivors of the first draw (a stuck first stage of the APB core-ready synchronizer,
and an inverted warm-up bit of the core side of the bridge) were caught once the
``core_reset`` run slowed ``clk`` after the release and added a scan-mode reset step. Five
survived over the draws. Each was traced through the RTL, and the east port and APB outputs of each
mutant were compared cycle by cycle with the unmutated design on all 12 runs:

====  ==========================================  ==========================================
no.   mutant                                      finding
====  ==========================================  ==========================================
17    inverse engine's clock-gate enable stuck    equivalent at the ports: the gate closes
      at 1                                        only with no carrier queued, no start and
                                                  no readout, when every state update waits
                                                  for a grant; only an unused RAM read moves
22    ``entry_valid`` of the scheduler never      equivalent: every use is ANDed with
      reset                                       ``walk_on``, which is reset and which loads
                                                  ``entry_valid`` with 0 as it rises
28    ``entry_enable`` never reset                equivalent: reloaded from the table at
                                                  every edge and read only a cycle after
                                                  ``entry_valid`` is first set
31    multiplier's ``pass`` flag never reset      equivalent: reloaded at every engine edge
                                                  long before a valid pair arrives (proved in
                                                  an earlier draw, undecided in this one)
108   the inverse engine's ``older`` slot choice  not caught: it only matters when both
      inverted                                    slots are ready in the same cycle, which
                                                  no run reaches; traces of 164 random
                                                  tables were identical
====  ==========================================  ==========================================

Mutant 108 is a weakness of the bench: a cycle-exact reference of the engine's slot
order would be needed to catch it, or a proof that the two slots are never ready
together.

Coverage of the same run is 100% of lines and 99.6% of branches. The two branches left
are in the APB bridge: a transfer that ends while the master is not in its access phase,
by abandon or by finish. An APB3 master holds ``psel`` and ``penable`` until ``pready``,
so no compliant run reaches them.

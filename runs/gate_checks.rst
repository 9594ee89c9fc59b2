Rev E gate checks
=================

``make gate-checks`` (``scripts/gate_checks.sh``) runs the 12 testbench runs and the slot order run on release 2.2's RTL with the unit checks of releases 1.0 to 1.2 bound in, one check for each of the 100 new clock gates, a check of every forward stage's delay line, and a recorder of the ports, then the same runs on release 1.2's RTL with the recorder alone. A gate check takes its load condition from the module's own inputs and registers, as the plan states it (for the configuration registers it decodes the address itself), and counts, with ``rst_n`` high and ``scan_en`` low, gated edges outside the condition (``extra``) and conditions with no gated edge (``missed``). The delay-line check compares each stage's returned word with its own shift model of DELAY - 1 words, and for stage 4's addressed line also that exactly one row is clocked at each edge, in order from reset. A run passes with a testbench pass, every report present and parsed, no fault, every new gate stopped at some edge, and both port records (east port at each ``clk`` edge, APB outputs at each ``pclk`` edge) equal to release 1.2's. Each new gate must also run in at least one run.

The runs in which each gate ran are in ``gate_checks.txt`` beside this record, from the clean-checkout ``make signoff`` that README names. Every gate ran in at least one run and stopped in every run. The carrier gates ran in 2 to 13 runs each, all of them in ``registers``, which writes all 32 carriers and both words of all eight profiles; ``staged_clk[0]`` and ``active_clk[0]`` ran only there, ``overrun_clk`` in ``overload``, ``backpressure`` and ``registers``, and every FIFO, crossbar, scheduler and row gate in all 13. All 13 port records equalled release 1.2's (8,820 ``clk`` and 3,122 ``pclk`` lines in the workload run).

Seen to fail
------------

Each check was run once on a copy that it must reject (``UNIT_RTL_DIR`` swaps in a changed file):

- **Enable stuck at 0** (carrier 5's gate never opens): 7 of 13 runs failed, the six that never write carrier 5 passed, and the table named the gate::

      ERROR: tests/gate_checks/power_gate_checks.sv:74: 1469.1 ns: config_regs.carrier_clk[5] stopped at an edge with its load condition (channelizer_tb.dut.u_config_regs.u_power_gate_check.u_carrier)
      never ran in any run: config_regs.carrier_clk[5]

- **Enable stuck at 1** (the crossbar's side gate always open): all 13 runs failed on the gate check, and all 13 port records stayed equal, as the review foresaw::

      test=workload: simulator exit 1, 5 error lines, 7558 gate faults, never stopped: bin_crossbar.side_clk; records equal (8820 clk, 3122 pclk lines)

- **A port record that differs**: with release 1.1 as the reference (``REFERENCE_DESIGN=eco/design.json``, which has no ``STALL_COUNT`` and reads ``ID`` 0x43484E01), 7 of 13 runs failed on the comparison alone (the reference is still labelled release 1.2 in the message)::

      test=registers: pass (100 gates, 9 delay lines, 1 addressed); first pclk difference at line 13: release 1.2 "pclk 13 43484e01 1 0", Rev E "pclk 13 43484e02 1 0"

- **Mutants 17 and 24 of the sign-off's draw**, written into copies, fail the gate checks with equal port records (runs/mutants.rst).

The bench never raises ``scan_en``, so the checks' exemption for scan shift is not exercised. The FIFO's 16 entries are fixed in the script's list of gates.

Clock check
-----------

``tests/gate_checks/gate_clock_check.sv`` is bound into every clock-gate cell (103 in the patched design: the 100 new gates, the inverse engine's and the two mask lanes') and fails a run when a gate's ``CLK`` pin rises while the block's ``clk`` is low or falls while it is high. It runs in the sign-off's extra bench of Rev E's configuration, beside the gate checks, on the ``core_reset`` and ``registers`` runs; ``make gate-checks`` does not run it. Its bench passed every run on the patched RTL, and it failed once on mutant 17 of the sign-off's draw, which clocks profile 7's staged-word gate from an inverted ``clk`` (runs/mutants.rst).

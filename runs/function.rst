Function: mutants, coverage and the new bench checks
====================================================

In the first pass the mutant score over all modules was 25 of 30 against a bar of 26,
and the bench had no check for gapped alignment searches or for ALIGN_ERRORS
saturation. The survivors were the ALIGNED holding bit's inverted hold, test_mode
stuck at 0 on one scan_in gate, an inverted staging enable in the configuration
crossing, and two lost resets on registers that are always written before they are
read.

Causes and fixes
----------------

The ALIGNED holding bit survived because in every run 23 clk periods lay within
15 ps of 10 apb_pclk periods, so the status crossing never sampled the bit while it
was wrong. The alignment run now clocks apb_pclk at 2.618 times the clk period
(22.76 ns) and reads STATUS 80 times during a long search and 80 times during a long
join with the sources stopped.

test_mode on the scan_in gates is only visible in scan. A twelfth run (+test=scan)
holds scan_en high and shifts random data into every chain on its own clock. With
test_mode low scan_out must stay 0 for 1,024 shifts; with test_mode high scan_out
must repeat scan_in after some fixed delay for at least 64 compared bits, and must
fall to 0 as soon as test_mode falls. The run then resets both domains and runs one
checked sweep.

The alignment run also gained four gapped searches, each compared with the model:
stream a's start in the last slot of the window, one slot after it, a window that
runs out while b1 and b2 deliver nothing, and a lone false start with gaps in both the
window and the catch-up. It drives 66,134 alignment errors of three slots each and
checks that ALIGN_ERRORS never falls, reads 65535 at least five times while errors
continue, and ends at 65535. The registers run checks that every configuration
register is refused during readout and during the clear pass after an ABORT, and
that the next sweep uses the values written once the engine is idle.

Each new check was seen to fail once on a deliberately wrong expectation in a scratch
copy: an inverted scan_out, scan_out following scan_in with test_mode low, ALIGNED
expected high during the search, a model whose ALIGN_ERRORS wraps, a PL write in
readout expected to succeed, the last sweep checked against the old configuration,
and model windows of 7 and 9 slots for the two window-edge cases. The case with gaps
in both the window and the catch-up passed with both wrong windows, so it rests on
the model comparison alone and was not seen to fail on its own.

Results
-------

Sign-off's function checks in the whole run of commit c5b4e08 (the second pass,
runs/second_pass.rst):

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
     - Bar
   * - mutants, all modules
     - 25 of 30
     - 27 of 30 (90%)
     - 26 of 30
   * - mutants, control logic
     - 16 of 20
     - 16 of 20 (80%)
     - 14 of 20
   * - line coverage
     - 99.75%
     - 99.76%
     - 90%
   * - branch coverage
     - 99.19%
     - 99.52%
     - 90%
   * - bench runs
     - 11, all pass
     - 12, all pass
     - every run passes
   * - rx_msps
     - 57.504
     - 57.504
     - 57.5

The lane request register changed the RTL that mutants are drawn from, so the two
columns are not the same draw. The survivors left in the second pass are the
staging enable of staged_pulses in the configuration crossing (reg_pulses cannot
change while a command crosses, because writes are refused from the accepted START),
the missing reset of the status holding register (it only shows in a snapshot taken
after rst_n falls, which holds a state the engine really had), and the missing reset
of the readout FIFO entries (always written before they are marked valid). No port
can show the first; the other two are allowed by the specification.

Window close with a start in the eighth slot
--------------------------------------------

A gate that keeps every head in a window's eighth slot, instead of dropping the held
starts with the others, passed every bench run. The catch-up still leaves the streams
level, one beat earlier than the specification's gate, and in every earlier case the
beat that the eighth slot drops carried no pulse start, so the extra beat was dropped
by the next search and no output changed. The fault was made on a scratch copy of
rx_gate.sv by turning ``pop | held`` into ``pop & held`` in the window-close branch.

The alignment run now has a case in which the eighth slot drops a real pulse start. A
lone false start on stream a sits at beat 8 of pulse 2, and b1 loses beat 10 of that
pulse, so b1's start of pulse 3 is its head in the eighth slot. The specification's
gate drops it there, so pulse 3 is lost and the second point takes pulses 4 to 6. A
gate that keeps the heads pairs pulse 3 after the catch-up and ends one pulse early.
The case is compared with the model, and the bench also checks that the model ends
after 112 beats of stream a with one alignment error.

On the RTL the case passes (64 words, 88 bins, counters 1 0 56). On the faulty copy it
fails, with ``packet came before the sweep could end (5 of 6 pulses)`` and 32 of the
64 words differing from the model. The beat-count check was seen to fail once, when a
beat left on the bus by the case before shifted the stream by one (113 beats of
stream a); the case now drains the sources before its START.

Not covered
-----------

The new case closes its window at the eighth slot, where the span limit fires in the
same slot. A close by the span limit alone, earlier in the window, with a start in
the dropped beat, has no case of its own.

The scan run shifts at the functional clock rates, not at 25 MHz, and runs on the
RTL, where scan_in passes straight to scan_out through the test_mode gates. Chains on
the netlists are flushed by scripts/run_scan_shift.sh among the own checks.

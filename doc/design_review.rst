Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was raised later from the
same documents. The clock tree rebuilt in the eighth pass had a review of its own,
and so did the input gate's joint transfer and the reset-free crossing copies.
Each row gives the failing case, its severity, what was changed
and what covers it. The plan in this repository carries every fix. No
requirement was eased.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - PL = 1, K = 410. A second update two cycles after the first read the old
       count from the SRAM, compared against K·0 and lost the first update's
       outlier flag, because only the sum was forwarded.
     - serious
     - The E4 stage takes the whole previous word from the E5 register and chooses
       n·r or n·r + r and K·n or K·n + K by the previous decision. The zero-count
       rule uses the chosen count.
     - bench run ``test=short_profiles`` (PL = 1, 2, 3, 5 at full rate, outlier
       test on, every word against the model)
   * - R2
     - A configuration write right after START was accepted before BUSY crossed
       back, and a write in the capture window could tear a value.
     - serious
     - The register file sets its own BUSY at the START or ABORT write and clears
       it only on a fresh idle status. Configuration writes are refused while BUSY.
     - bench run ``test=registers`` (START, then back-to-back configuration
       writes with pslverr, unchanged readback and the sweep checked against the
       old configuration)
   * - R3
     - ABORT at PL = 1 let lane writes land after clear writes had started, and
       an ABORT in readout cut the packet without res_tlast.
     - serious
     - ABORT stops the gate, drains the ratio unit and the lanes, lets a running
       readout finish its packet with res_tlast and only then runs the clear
       pass.
     - bench run ``test=abort`` (ABORT in accumulation at PL = 1, in drain, in
       readout with res_tready low, then a sweep from zero)
   * - R4
     - A glitched first ratio becomes the reference for its word.
     - minor
     - None. The requirements define the test against the running mean. The
       interface specification states the outcome, and the host sees count 1
       and the outlier flag.
     - bench run ``test=arithmetic``, model test
   * - R5
     - The memory access rule was stated as "one read and one write in two
       cycles", which is false at PL = 1, at PL of 4 or more, and in the clear
       pass.
     - minor
     - Each lane reads a macro only in its own parity and writes it only in the
       other.
     - assertion in the bank wrapper that read and write never coincide, and
       parity assertions in the lane
   * - R6
     - scan_out driven by a clk register could not meet its 10 ns budget in
       func (about −2.2 ns).
     - serious
     - Each scan_out is test_mode AND its chain's tail through a kit AND cell
       kept from the RTL, so the port is constant in func.
     - sign-off timing in func and shift; scan shift simulation (with the first
       full pass)
   * - R7
     - A reset of one domain alone could repeat or invent a command.
     - serious
     - Crossing registers at both ends of every handshake are cleared by both
       resets, the foreign one through a synchronizer (see the second review's
       case 2).
     - bench runs ``test=resets`` with two seeds (each reset alone in each cycle
       of a START transfer and around status transfers, both together, a random
       start state)
   * - R8
     - After rst_n alone in mid-traffic the streams never realigned.
     - serious
     - Each stream drops beats on its own until its head carries a pulse start,
       and the join resumes when all three do, within a search window (see the
       second review's case 1).
     - bench run ``test=alignment`` (uneven stalls, rst_n mid-traffic, offset
       streams)
   * - R9
     - A short last pulse never ended, so the sweep hung.
     - minor
     - A pulse also ends when the gate flag falls after gated beats.
     - bench run ``test=alignment``, model test
   * - R10
     - The clock slew target of 0.35 ns at slow allowed 0.227 ns at typical,
       over sign-off's 150 ps at register clock pins.
     - serious
     - The tree is built to 0.23 ns at slow. The own clock-tree slew script still
       holds every tree pin to 0.35 ns at every corner and mode.
     - clock tree stage of the first full pass, sign-off clocks check
   * - R11
     - A drive-1 root gate could not drive its trunk (0.66 ns transition).
     - serious
     - Each root gate sits at its region's clock entry and drives only an
       sg13g2_buf_16 beside it.
     - clock tree stage of the first full pass, own clock-tree slew script
   * - R12
     - No signal could cross a macro row north to south, so a branch from the
       spine to channel N detoured about 1.9 mm.
     - serious
     - A 40 um street between the two macros of each row on the centre line.
     - floorplan check in CI; insertion delay by branch in the first full pass
   * - R13
     - The SRAM read budget left out setup and skew (8.59 ns against 8.435 ns).
     - serious
     - 7.25 ns derated clock to DOUT and 0.29 ns setup leave 0.9 ns. DOUT goes
       straight into a capture register beside the pins, and A_CLK shares a leaf
       driver with its capture registers.
     - placed timing of the SRAM to capture paths at slow (trial netlist run),
       then sign-off slack
   * - R14
     - The cell ceiling was misstated as 64,000.
     - minor
     - The size check allows 1.5 times the setting, so synthesis may hold up to
       96,000. The design aims at about 32,000 through DIV_BITS.
     - first synthesis count and the size check
   * - R15
     - The core was sized from synthesis area, which gives 55% final
       utilization.
     - minor
     - The core is sized from the projected final area and confirmed by the
       first full pass.
     - own utilization check on the placed and final layouts

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After rst_n with stream a two beats ahead, a dropped its partial pulse
       and the join paired a's pulse N+1 with b's pulse N for good, with no
       further error. A lost start beat did the same.
     - serious
     - A head that holds a pulse start waits at most 16 cycles for the other
       two. Then the held starts are dropped as well and all three look for the
       next start.
     - bench run ``test=alignment``; model test of the search
   * - S2
     - Each reset cleared the other domain's crossing registers asynchronously
       while live logic sampled them, which could invent a command.
     - serious
     - Each domain sees the other's reset only through a two-flop synchronizer
       reset by its own reset, and uses it as a synchronous clear of its crossing
       registers. The request synchronizer has one stage more than the reset's,
       so a reset is always seen no later than the request edge it explains.
     - bench runs ``test=resets``; crossings check at sign-off
   * - S3
     - apb_presetn alone cleared BUSY while the engine kept sweeping, so a new
       configuration and START were accepted over old sums.
     - serious
     - BUSY is set by apb_presetn and clears only on an idle status that the
       engine reported after the reset.
     - bench runs ``test=resets``
   * - S4
     - A START written while rst_n was low was accepted and lost, and BUSY
       stayed set for good.
     - serious
     - The register file sees rst_n through a synchronizer. While it is low,
       START and ABORT are refused with pslverr and a pending command is
       cancelled. BUSY clears on a fresh idle status after the clear pass.
     - bench runs ``test=resets``

Later changes
-------------

Four changes came from work after the review. Each was checked against the
same cases before it was made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - With the S1 window alone, a lone false start on one stream is held for
       the window while the others drop beats, so that stream ends one window
       behind and the streams never pair again (model: one extra beat on
       stream a, 40 pulses, the sweep never ends).
     - serious
     - After the window runs out, each stream that held a start drops as many
       beats as it held slots, while the level streams wait.
     - model tests of the catch-up (25 of them fail on the model without it);
       unit testbench of rx_gate against the model, 60 cases
   * - L2
     - scan_in drives a scan flop's SI pin directly, and the Liberty's setup
       check on it has no condition, so a 10 ns input budget in func fails
       against the 8.695 ns clock (about -1.7 ns).
     - serious
     - Each scan_in passes a kept AND with test_mode, like scan_out, so no
       functional path starts at a test port.
     - sign-off timing in func; scan shift simulation through every chain
   * - L3
     - No DIV_BITS setting comes near the planned 32,000 cells (45,024 to
       47,753).
     - minor
     - DIV_BITS = 16, the nearest, with ratios within about one LSB of the
       exact value. The size check allows 96,000.
     - trial synthesis record; the model's precision tests
   * - L4
     - Each lane built its SRAM request combinationally from its inputs, so the
       path from the ratio unit's last valid register (west region) to the lane 1
       SRAM address pins (channel N) crossed the west region and the bank mux in
       one cycle. Sign-off setup at the slow corner in the first full pass:
       -0.655 ns on 20 endpoints, and -0.213 ns on 15 after the hold ECO.
     - serious
     - Each lane registers every input that feeds a bank request or its E0
       registers, and the phase bit, in a request register in its channel. Every
       access of the lane passes that register, so parities, the 7-cycle loop
       and the 2, 4 and 6-cycle forwards are unchanged. A readout word returns
       one cycle later and the readout's last-word mark moves with it. The lane's
       busy includes the register.
     - bench runs ``test=short_profiles``, ``test=workload``, ``test=abort`` and
       the rest of the bench; the lanes' parity and hazard assertions; setup at
       sign-off once the layout is rebuilt

Clock tree review
-----------------

The clock tree was rebuilt for power in the eighth pass, and the new tree went to a
reviewer who had only the requirements, the plan and the tree stage's script.
The figures in the failing cases are the reviewer's own, from the kit's Liberty and
LEF tables and a copy of the grouping code. Each serious finding changed the tree
before the whole run of the eighth pass.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - An SRAM's A_CLK taken as an ordinary load of its lane's register tree
       lands on one leaf with at most 7 of its 64 capture registers (the DOUT pins
       span 763 um with a gap round A_CLK). Modelled on channel N, one A_CLK
       arrived 127 ps after all 64 of its capture registers at slow, against the
       plan's rule that it never arrives after them. Release 1.1 breaks the rule
       too: u_lane2.u_bank1.u_sram/A_CLK is 0.161 ns after the earliest of its
       capture registers at slow on sign-off's extraction.
     - serious
     - Each macro's capture registers get 8 leaves of their own in two groups of
       4, and A_CLK hangs on the first group's net, one leaf stage ahead of every
       capture register. The own clock-tree check now compares each A_CLK with
       the earliest of its capture registers at every corner and mode.
     - own check scripts/check_clock_tree.tcl, item sram_clock (fails on release
       1.1's final database); eighth pass
   * - C2
     - The apb_pclk balance chain was put ahead of every load of the port net
       but the gates, which after the split are the register head and the
       gate-group buffer, so the gated subtrees moved with the registers and kept
       their 0.21 ns lead.
     - serious
     - The chain goes ahead of the register head's input only, as on clk.
     - own clock-tree check, skew of apb_pclk; eighth pass
   * - C3
     - The apb_pclk port net, that clock's path from its root to the first
       buffer level, had no double-width rule on Metal4 and Metal5.
     - serious
     - The apb_pclk port net carries the trunk rule, from the east edge to the
       register head and the gate-group buffer in the east region.
     - the tree stage's list of rule nets and the clock-layer report; eighth pass
   * - C4
     - The buffer after each fine-grain gate was a fixed buf_8 and loads over
       0.40 pF fell back silently to a buf_16. A gate with 64 registers over
       600 x 400 um puts 281 fF on that buf_8 (0.234 ns at slow, past the 0.23 ns
       build target), and over the ratio unit's span 514 fF (0.416 ns).
     - serious
     - The top buffer is sized by the load rule like every other driver, and a
       group too wide for a buf_16 is halved again instead of overloading it.
     - own clock-tree check, slew at every tree pin; eighth pass
   * - C5
     - The plan's per-level insertion budget summed to 2.90 ns before any
       balance stage, against a total of 2.55 ns.
     - minor
     - The plan gives the latest register's levels as measured on the final
       database against the routed target of 2.55 ns, in place of per-level
       budgets that did not add up.
     - the plan, Clock structure; own clock-tree check, insertion
   * - C6
     - A balance stage into a buf_16 head is 0.13 ns, not 0.10 ns, so a 1.0 ns gap
       filled in one pass ended 66 ps late at slow. The chains also lengthen the
       unshared clock path between branches, which the derates charge to setup
       (about 0.17 ns for ten stages at slow).
     - minor
     - The balance runs in two passes: whole stages below each gap, then the
       rest to the nearest stage after timing the tree again. The derate cost is
       part of the setup margin, judged at sign-off.
     - tree stage log, means after balance; sign-off setup
   * - C7
     - Always-on fine-grain gates were given to the west or east front buffer by
       where the placer had left them, before they moved to their registers, so a
       gate could end up 1.6 to 2.3 mm from its front buffer.
     - minor
     - The gates move to their registers before the front branch is split by
       region.
     - tree stage log; own clock-tree check
   * - C8
     - The plan's power floor left out the leaves' own internal power (at least
       3.05 mW for 713 buf_4 leaves at typical), and its claim that a buf_16 leaf
       gives no faster edge was wrong (25 against 52 ps at 41 fF at typical).
     - minor
     - The plan states the floor with the leaves' internal power and gives the
       tree's power by level from the eighth pass.
     - own report scripts/clock_power.tcl; runs/eighth_pass.rst

Outline and hold repair review
------------------------------

The outline sized from the eighth pass's growth and the ECO rounds' new repair
margins went to a reviewer who had the requirements, the plan, the changes and the
trial figures at placement and global route. The reviewer's figures come from its
own timing and floorplan sessions on the eighth pass's databases. The rows marked
changed were fixed before the ninth pass reached its ECO rounds.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - With setup repaired to 0.41 ns, the round's last setup repair would act
       after hold repair. Its first move removes buffers, the paths that it works
       on carry hold delay cells, and shift hold was not repaired again after it.
     - serious
     - Changed. On the routed database setup repair only sizes cells and swaps
       pins, and hold is repaired in func and shift after each setup repair.
     - ninth pass, ECO round logs and sign-off hold in both modes
   * - O2
     - In the smaller outline the placer puts 31% of the ratio unit's cells in
       channel N (8.7% in the eighth pass), and only 40.9% of its registers lie
       in the west region (64.3%). Global-route setup after repair fell from
       -0.289 to -0.453 ns. A trial with the west region at its old width gave
       43.8%, so the width is not the lever.
     - serious
     - Not changed in this pass. Moving the unit's registers into the west region
       after global placement, as is done for the lanes, needs its own trial at
       global route.
     - floorplan check, unit_share; ninth pass record, worst global-route paths
   * - O3
     - Setup repair on a routed database adds buffers and rebuffer chains, each a
       new net for the router, and the 0.06 ns allowance between the round's view
       and the extracted result comes from the fourth pass only.
     - minor
     - Changed with O1 (sizing and pin swaps only). The allowance is compared with
       this pass's view and extraction in its record.
     - ninth pass record, per-round table
   * - O4
     - The leftover step's threshold of 1 ns setup slack is below the setup
       target plus the delay cell's derated delay (about 0.71 ns), and the step
       runs in func only and inserts one cell without timing again.
     - minor
     - The threshold is now the target plus 0.75 ns. The step still runs in func
       only.
     - ECO round logs, leftover lines
   * - O5
     - Half of the hold delay cells (288 of 603 in the eighth pass) drive a scan
       input on a hop between flops under different clock gates, whose subtrees
       are balanced at slow and differ by 0.2 ns or more at fast.
     - minor
     - Not changed. Ordering each chain band by clock gate is left for a later
       pass.
     - eighth and ninth pass records, hold cell counts
   * - O6
     - The placed-stage window of 1.5 points is wider than the final one, though
       the growth still to come after placement is only about one point.
     - minor
     - Not changed in this pass, because the tolerances sit in the flow settings
       that every stage hashes. The final check at one point is the binding one.
     - floorplan check on the final database
   * - O7
     - The plan's Core size section and the unit table still gave the old outline.
     - minor
     - Core size rewritten from the eighth pass's growth, and the unit table
       replaced with the ninth pass's figures.
     - the plan, Core size and Unit placement

Input gate and crossing copies review
-------------------------------------

The joint transfer of the three streams, the 8-deep FIFOs, the span limit and the
reset-free copies at the crossings went to a reviewer who had only the
requirements and the plan. The reviewer's timing figure for the port-to-port path
comes from its own OpenSTA session on a two-cell path with the slow Liberty, the
derates and an estimated wire, without placement. The row marked changed was
fixed before the tenth pass started.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - apb_presetn alone after an odd number of commands. The cleared request
       toggle reaches the clk end one edge ahead of clk's view of the reset, when
       its path is a few ns shorter or the reset's first synchronizer stage
       resolves late. clk then sees a new request, and with a copy that no reset
       clears it takes the last command again, a START included.
     - serious
     - Changed. The copy also holds the request level that its command set, and
       the take issues a command only when that level equals the synchronized
       request. The edge that a reset makes never matches.
     - crossing test (``make crossing-test``), apb_presetn after one to three
       commands with clk's view of the reset one or two edges late, the cleared
       toggle one edge early, or both
   * - G2
     - A reset of one domain while the other clock is stopped leaves the toggle
       and the other end's view of it apart, and the last command runs again.
     - serious, or minor where both clocks must run
     - Not changed. The interface specification requires both clocks to run while
       either reset is asserted. Worked through on the RTL, G1's check also
       rejects the case in which clk is stopped through an APB reset, since the
       copy's level is then the old toggle's; no test runs it.
     - the interface specification, Clocks and resets
   * - G3
     - A source that offers b1 and b2 only after a's beat has transferred waits
       for a handshake that waits for it, so all three streams stop.
     - minor
     - The interface specification and the integration notes state that each
       source raises tvalid whenever it holds a beat, whatever the other streams'
       handshakes do.
     - the interface specification, Ports; bench runs with lagging tvalid
       patterns
   * - G4
     - tready falls with rst_n's asynchronous assertion. If rst_n falls within the
       sources' setup and hold window around a clk edge, the sources can disagree
       on whether that beat transferred and resume one beat apart.
     - minor
     - Not changed, because no port may accept a transfer while the logic behind
       it is in reset, and a tready that fell only at the next edge would accept
       one. The interface specification states the window, and the integration
       notes ask for rst_n to be asserted from a register clocked by clk.
     - the interface specification, Clocks and resets
   * - G5
     - A reset-free register stays still only if its load enable cannot open while
       a reset is asserted.
     - minor
     - Already so. The copy loads only at a completed command write, which needs
       pready, a register that apb_presetn clears, and the status holding register
       loads from an enable register that rst_n clears.
     - crossing test, both crossings under a spread reset
   * - G6
     - The plan's unit, tree and area figures came from the ninth pass, before the
       408 new FIFO bits.
     - minor
     - The figures are replaced with the tenth pass's.
     - the plan, Unit placement and Core size

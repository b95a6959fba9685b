Chip clock tree: branch balance on the routed layout (trial)
=============================================================

The fourth attempt at the specification's tree targets (section Clock tree,
Tree targets). It ran as a trial beside the flow, on the layout of release 1.0.
Its steps have since joined the ECO, with a clock trunk, a setup margin step and
a scan shift step added (the fifth and sixth attempts, ``clock_tree_eco.rst``,
the sixth signed off); its script, ``eco_balance_trial.sh``, was then removed
and stands in commit d2c82bd.

Cause read before the trial
---------------------------

The sign-off layout (run i with the ECO) was timed at the slow corner from its
sign-off netlist and parasitics, one register at a time, with its clock path
walked back to the pad. Inside each clock gate's branch the registers lie within
0.01 to 0.05 ns of each other; between branches the means spread from 2.62 to
3.08 ns. The balance chains of sg13g2_buf_2 that ``clock_balance.tcl`` sets
before the tree's repair were sized on the placement estimate, and routing moved
the branches apart again: the FFT's clones 1, 2 and 4, the crossbar's clones 3
and 7 and the tracker's clone 1 arrive 0.3 to 0.4 ns after the equalizer's and
the FFT's early clones. Two branches (the sample writer's and the tracker's own
gates) hold the ECO's leaf buffers, whose registers arrive 0.3 ns after the rest
of their branch (3.17 and 3.18 ns, the insertion figure). smp_clk's 0.52 ns lies
inside the sample FIFO: its 17 capture registers hang on smp_clk's root tree
(1.24 to 1.27 ns), while its storage sits behind the FIFO's clock gate and its
clones (up to 1.77 ns); ``clock_balance.tcl`` balances clk_core's branches
only, so nothing delays the capture registers. In scan shift the same registers
run on clk_core through the sample clock's multiplexer, which gives the shift
mode's 0.512 ns.

What the trial does
-------------------

``flow/baitfish_rx/eco_balance.tcl`` starts from the ECO's clock-leaf result,
extracts it with the sign-off's capacitance scale at the slow corner, and finds
every chain of clock_balance buffers and the registers and SRAMs below it. Each
round it takes the median branch mean as the target and moves each branch, the
farthest first, by one stage towards it: a stage out of its chain, or a new one
at its tail. A branch's shift is chosen so that its latest register stays within
2.95 ns (3.0 less 0.05, with the SDC's 5% late derate), and a move needs a
stage's delay plus 0.03 ns of setup slack on the paths that it shortens, read
after the moves before it. Branches whose registers start a generated clock (the
divider's) are left alone. ``flow/baitfish_rx/eco_balance_trial.sh`` then routes
the changed nets with ``eco_route.tcl`` (every other net held), repairs hold and
setup as the ECO does, routes those nets, extracts the result at the three
corners with the sign-off's scales and runs ``scripts/clock_tree_check.sh`` on it
with the partition's sign-off netlist and parasitics::

    FLOW_DIR=$PWD/flow VITERBI_ACS_VIEWS=$PWD/build/viterbi_acs/results/ihp-sg13g2/viterbi_acs/base OR_SEED=7 \
    PARTITION_NETLIST=$PWD/build/signoff/viterbi_acs/layout/final.v \
    PARTITION_SPEF=$PWD/build/signoff/viterbi_acs/parasitics \
    flow/baitfish_rx/eco_balance_trial.sh build/baitfish_rx/eco \
      build/baitfish_rx/results/ihp-sg13g2/baitfish_rx/base build/balance_trial

The same extraction and check, run on the sign-off layout, gave the sign-off
run's clock-tree figures to the picosecond (14 misses), so the trial's figures
compare with them directly.

Results
-------

Two variants ran (the first by the same steps run one by one). The first judged all moves of a round on the timing at the
round's start and so asked twice a stage of slack; the second, the committed
script, judges each move after the ones before it. (A first run of the first
variant read the pins' slack in ns as seconds, moved every branch regardless of
setup and left -0.082 ns of setup on a sample-writer request; the unit was
fixed before the runs below.)

.. list-table::
   :header-rows: 1

   * - figure (ns, slow corner unless named)
     - sign-off layout
     - first variant
     - second variant
   * - stages taken out / added
     - -
     - 33 / 23
     - 28 / 25
   * - branches still held by setup at the end
     - -
     - 6
     - 4
   * - clk_core insertion, func
     - 3.183
     - 3.172
     - 3.172
   * - clk_core skew, func, slow / typical / fast
     - 0.457 / 0.348 / 0.271
     - 0.408 / 0.275 / 0.224
     - 0.376 / 0.275 / 0.224
   * - clk_core insertion and skew, shift
     - 3.226, 0.512
     - 3.225, 0.512
     - 3.225, 0.512
   * - smp_clk skew
     - 0.522
     - 0.522
     - 0.522
   * - SRAM leads, read / request
     - 0.241 to 0.517 / 0.108 to 0.446
     - 0.255 to 0.565 / 0.106 to 0.567
     - 0.255 to 0.485 / 0.225 to 0.485
   * - SRAMs outside the lead window, worst corner
     - 3 (fast)
     - 3 (slow)
     - 0
   * - misses of the check
     - 14
     - 11
     - 7
   * - setup after the ECO's repair (slow session)
     - +0.052 (the same at sign-off)
     - +0.051
     - +0.051
   * - hold after the ECO's repair (fast sessions)
     - +0.031 (+0.026 at sign-off)
     - +0.041
     - +0.041

The branch means of the second variant lie between 2.73 and 2.93 ns by unit
(2.61 to 3.08 before), the SRAM leads all fall in their window at every corner,
and the skew at the typical and fast corners meets 0.3 ns. Setup and hold keep
their margins. It does not close the tree targets:

- Four branches stay held by setup into them: the crossbar's clones 3 and 7,
  whose registers take the SRAMs' read data and the requests, and the tracker's
  clone 3 and own gate. Their lateness is what those paths' setup slack (0.075
  to 0.126 ns, 0.008 ns before the other moves) is made of, so moving them
  earlier needs that slack first, from the logic, not from the tree. The worst remaining pair, a sample
  writer request register into bank 5's data register, runs into one of them.
- The insertion stays at 3.17 ns on the tracker's leaf-buffered registers, in a
  held branch.
- smp_clk and the shift mode's figures lie in the sample FIFO's tree, which
  the second variant does not touch (the third, below, does): its capture registers would need a chain of about
  0.3 ns at their leaves, as clock_balance.tcl gives clk_core's early branches;
  the sample bus's hold margin at those registers (1.686 ns at the slow corner, the least,
  board timing sheet) leaves room for it.

Third variant: the sample clock too
-----------------------------------

With ``TRIAL_SAMPLE=1`` the trial also runs ``eco_sample_balance.tcl`` after the
branch balance: each leaf net of smp_clk's root tree that drives only registers
0.25 ns or more before the gated registers' mean (1.798 ns with the derate) gets
a chain of sg13g2_buf_2 at those registers. It chained 19 registers on five
leaf nets (3 or 4 stages). Its nets routed at the second attempt (6 held nets
released), and the ECO's repair then gave setup +0.051 ns and hold +0.041 ns
(func) and +0.040 ns (shift) in its sessions. The check:

- smp_clk: insertion 1.815 ns, skew 0.265 ns at the slow corner (0.155 and 0.093
  at the typical and fast ones): met.
- clk_core in the functional mode: as the second variant (insertion 3.172 ns,
  skew 0.376 ns); SRAM leads all in their window.
- Scan shift got worse: insertion 3.274 ns and skew 0.587 ns, on the scan link
  from a sample writer register into the first stage of the sample clock's reset
  synchronizer, whose clock in shift now runs through the new chain.

4 misses of 14 are left (the second variant's 7 less smp_clk, the shift
mode's two now worse). A chain at the sample FIFO's registers serves the
functional mode only; in shift, the chained registers' scan links would need
their neighbours on the chain to move with them.

Not checked
-----------

The trial's layout was not given to the sign-off command, the DRC deck or the
ECO wire check: its figures are the eco sessions' timing and the clock-tree
check on its own extraction. The routing of its changed nets needed five
attempts (the first four released 17, 4, 1 and 1 held nets), two more than
``eco.sh`` allows.

Figures from the runs of ``eco_balance_trial.sh`` on the ECO's clock-leaf result
of the build of commit 7db0b91 (the same layout as run i with the ECO); the
script itself is committed after that commit and changes no flow stage.

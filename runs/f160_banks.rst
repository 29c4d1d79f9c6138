Bank-register rows and the speed grade's outline (release 3.0)
===============================================================

Release 3.0 (``ibfb_f160``) is release 1.3's function at five modes with
``clk`` at 6.25 ns, synthesized from scratch (``build/f160/synth/ibfb.v``,
26,497 cells) and laid out by the released stage scripts with a level's own
settings. This record covers three layouts of that one netlist:

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Outline
     - Folder
   * - trial
     - ``flow/f160_trial_settings.tcl``
     - release 1.0's, 2,419.20 x 604.80 um
     - ``build/f160/trial``
   * - bank rows
     - ``flow/f160_banks_settings.tcl`` (the trial's and ``bank_register_rows 4``)
     - release 1.0's
     - ``build/f160/banks``
   * - grade
     - ``flow/f160_settings.tcl``
     - its own, 2,464.32 x 616.14 um
     - ``build/f160/flow``

The trial and the bank-rows run were made on the working tree of commit
652aa91. The grade's run was made there and again on commit fe383c3,
after the floorplan took the spare area as a setting, with the same
outline, stage figures, check results and layout picture. Slack is setup at the slow corner. At global placement and
detailed placement it is read on placement parasitics with ideal clocks;
at the clock tree it is read with both corners loaded and the tree
propagated. The readings were taken on the stage databases, and their logs
lie in ``reads`` of the bank-rows and grade folders, the trial's in
``build/f160/banks/reads/trial``. TNS was 0 in every reading.

Cause
-----

The site step started the datapath bands in the first row under the banks'
keep-outs and gave no site to a bank's own registers, so the read-data
registers were left to global placement. On the trial's placement the read
path of bank 0 had 0.195 ns at global placement, and at detailed placement
the read paths were the worst paths of the block::

    0.267 ns gen_bank[4].u_bank.u_sram.u_macro/A_DOUT[0] to gen_bank[4].u_bank.read_data[0]$_DFF_PP0_/D
    0.268 ns gen_bank[3].u_bank.u_sram.u_macro/A_DOUT[10] to gen_bank[3].u_bank.read_data[10]$_DFF_PP0_/D

The SRAM takes 5.43 ns from its clock to ``A_DOUT`` in the flow's timing at
the slow corner, so the read path has no room for a long wire at 6.25 ns.

Fix
---

The new setting ``bank_register_rows`` (PLACEMENT, 0 in the released
settings) gives each bank the rows just under its keep-out. With it set,
the site step finds each bank's registers from the macro's pins: the
registers whose ``D`` a read-data pin reaches, and the registers that drive
an input pin, through repeaters and at most two gates. It stops with an
error unless a bank gives as many read-data as write-data registers, one
register for each ``A_ADDR`` pin, one for select and one for write, and
exactly one register to each read-data bit.

.. list-table::
   :header-rows: 1

   * - Bank
     - Read data
     - Write data
     - Address
     - Select and write
     - All
   * - ``gen_bank[0]``
     - 16
     - 16
     - 8
     - 2
     - 42
   * - ``gen_bank[1]`` to ``gen_bank[4]``, each
     - 32
     - 32
     - 8
     - 2
     - 74

Bank 0 holds mode 0, whose bank is 16 bits wide (``WIDTH = 16`` in the top
level). Its upper 16 ``A_DIN`` bits are tied low and its upper 16
``A_DOUT`` bits drive nothing, so 42 is its true count. The select register
reaches ``A_MEN`` through the gate with ``scan_mode``, and the write
register drives ``A_WEN`` and, through an inverter, ``A_REN``.

The placement in the four rows is as follows:

- The read-data registers take the upper two rows, in bit order, with even
  bits in the row nearest the bank. Neighbouring ``A_DOUT`` pins lie
  11.24 um apart and a flop is 16.80 um wide, so alternating rows leave
  every read-data register centred under its own pin (largest shift
  0.00 um).
- The write-data, address, select and write registers take the lower two
  rows, in the order of their pins, dealt alternately to the two rows.
- Each row is packed between the bank's edges on whole sites with the least
  total shift. The registers around the address pins, at the bank's
  centre, move by up to 28.80 um (bank 0) and 28.32 um (the others).
- The registers are FIRM and listed in ``place_sites.tsv`` with the
  datapath registers, before the trial placement's cells are dropped.
- The datapath bands start four rows lower, and the rows left for them
  shrink by four.

The trial placement inside the site step sees no blockage over these rows.
It only orders the datapath words across their bands, and the bands now
start below the rows, so a blockage would change nothing that the step
keeps.

With ``bank_register_rows 0`` the released path is unchanged. Release 1.0's
and release 2.0's site steps, run again from their own ``pdn.odb`` with the
changed script and with the script of commit 652aa91, wrote the same files
as the existing builds:

.. list-table::
   :header-rows: 1

   * - Level
     - ``place_sites.def`` (MD5)
     - ``place_sites.tsv`` (MD5)
   * - ``ibfb`` (release 1.0)
     - ``b23a49de607f6fd8f04537b2821e3a78``
     - ``6b7c4ab2ae143a9a14802da3ac7dd6ec``
   * - ``ibfb_m4`` (release 2.0)
     - ``52b85b6e99b9de61aa3683796037d22c``
     - ``d951bf37e438dbadfd6566179eb6c45e``

The two ``place_sites.odb`` files matched as well. The floorplan check and
the site check gave the same output as before on both released layouts.

Bank rows on the trial outline
------------------------------

``make f160-banks`` ran the trial's settings with the bank rows to the
clock tree, and the global route ran on from there. The site step reported
for every bank::

    bank_registers: gen_bank[1].u_bank.u_sram.u_macro 32 read data, 32 write data, 8 address, 2 select and write (gen_bank[1].u_bank.memory_select$_DFF_PP0_, gen_bank[1].u_bank.memory_write$_DFF_PP0_), 74 in all
    bank_registers: gen_bank[1].u_bank.u_sram.u_macro rows from y 434.70 to 446.04 um, read data in the upper 2, largest shift from the pin 0.00 um for read data and 28.32 um for the rest

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst slack, trial, ns
     - Worst slack, bank rows, ns
     - Worst read path, trial, ns
     - Worst read path, bank rows, ns
   * - global placement
     - +0.152
     - +0.307
     - +0.195 (bank 0)
     - +0.307 (every bank)
   * - detailed placement
     - +0.267
     - +0.235
     - +0.267 (bank 4)
     - +0.307 (every bank)
   * - clock tree
     - +0.198
     - +0.206
     - +0.238 (bank 3)
     - +0.265 (bank 3)
   * - global route, stage report
     - +0.222
     - +0.197
     - not read
     - not read
   * - global route overflow, first route / after repair
     - 9 / 3 edges
     - 1 / 1 edge
     -
     -

The read paths gain 0.11 ns at global placement, 0.04 ns at detailed
placement and 0.03 ns at the clock tree. With the registers under their
pins, 0.307 ns is what the read path leaves with ideal clocks, and at
global placement it set the block's worst slack. From detailed placement
on, no read path is the worst of the block. The worst path at detailed
placement moved to the forward transform
(``u_forward.gen_mode[1].product_real[0]`` to ``accumulator_real[27]``,
0.235 ns, 0.032 ns below the trial), and after the clock tree to the
inverse transform's products (0.206 ns, 0.008 ns above the trial). The
global route ended 0.025 ns below the trial. The bands moved four rows
south, and we did not study these changes further. Hold was 0.100 ns after
the clock tree in both runs.

At the clock tree bank 3's read paths lose 0.042 ns again, to the clock and
not to the wire. Its worst path reads::

    1.295    1.295   clock network delay (propagated)
    5.423    6.718 ^ gen_bank[3].u_bank.u_sram.u_macro/A_DOUT[3]
    1.224    7.474   clock network delay (propagated)
             7.302 ^ gen_bank[3].u_bank.read_data[3]$_DFF_PP0_/CLK
   -0.318    6.983   library setup time
             0.265   slack (MET)

The trial has no global route in its folder. Its figures above come from
the released global route stage run on a copy of its ``clock_tree.odb``
outside the build folder, whose log is kept with the trial's readings.

The grade's outline
-------------------

The released floorplan solves the core height h from
h (4 (h + 2 x 22.68) - 2 x 20.16) = area / 0.54 and rounds it to whole rows
of 3.78 um. As in release 2.0, the spare clusters stand in the core before
global placement, so their area joins the cells at scan-twin area and the
banks. The floorplan takes the spare area as a setting (``spare_area``, 0
in the released settings), 105 clusters of 190.5 um2 at the grade, and on
commit fe383c3 its log reads::

    floorplan: die height 616.14 um at 54% start utilization, 616.14 um frozen
    floorplan: spare clusters of 20004 um2 counted, core height 571.18 um solved (151.10 rows)
    floorplan: cells 480687 um2, macros 247442 um2, core 2424.00 x 570.78 um, die 2464.32 x 616.14 um, utilization 52.6%

The last line's utilization leaves the spares out. The floorplan check,
which counts the spares that the site step has placed, finds 54.1%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells at scan-twin area
     - 480,687 um2
   * - Spare clusters
     - 105 of 190.5 um2, 20,004 um2
   * - Banks
     - 247,442 um2 (five)
   * - Core height
     - 571.18 um solved, 151.10 rows, so 151 rows (570.78 um)
   * - Die height
     - 616.14 um
   * - Die width
     - 2,464.32 um (four heights, 2,464.56 um, rounded down to whole tracks)
   * - Core
     - 2,424.00 x 570.78 um
   * - Die
     - 2,464.32 x 616.14 um, 3.9996:1, 1,518,366 um2
   * - Start utilization
     - 54.1%, spares included

Without the spares the solve gives 608.58 um (149 rows), the trial's
figure. The specification's estimate of about 2,449 x 612 um is 150 rows.
The solve with 105 clusters gives 151.10 rows, and the released rule rounds
to the nearest row, so the frozen height is 616.14 um. Release 2.0's count
of 83 clusters would give 150.7 rows, also 151.

The width is carried to the floorplan as an aspect. Four heights lie on
half a track (each row adds 31.5 tracks), so the width is rounded down to
whole tracks as in release 2.0. The product of that aspect and the height
then comes out a hair below 2,464.32 um in floating point, and the
floorplan rounded the core down to 2,423.52 um. The grade's aspect is
raised by a part in 10^12, which gives the core its 2,424.00 um. A
tolerance in the floorplan's own rounding was tried instead on commit
fec9c9a, and it moved release 1.0's core edge by a track (release 1.0's
width, 4,956 tracks less the margins, also comes out a hair below in
floating point and was frozen at 4,955), so the released DEFs changed
their checksums and that tolerance was taken out again.

Spare grid
~~~~~~~~~~

The field under the banks runs from y = 22.68 to 461.16 um across the core
width, and the bank gap from x = 1,320.48 to 1,580.64 um and y = 461.16 to
593.46 um. We chose:

- 17 columns and six rows in the field (142.59 x 73.08 um), which put every
  point within 71.3 + 36.5 = 107.8 um of a grid point. Release 2.0 had
  106.0 um and left the flop 136.6 um from its worst start cell. Five rows
  would give 115.1 um, and 16 columns 119.6 um.
- Three columns in the bank gap (86.72 um wide), whose corners lie 109.5 um
  from a point. Two columns would leave them 131.2 um away.

The site step placed 105 clusters (1,470 cells), three of them more than
20 um from their points in the forward and MAC bands. The release's spare
check, run once by hand on the grade's detailed placement, found every kind
within 150 um of every start cell: the flop within 129.00 um and the other
kinds within 115.20 um.

The grade's layout
------------------

``make f160-place`` and then the detailed placement, clock tree and global
route targets ran on ``build/f160/flow``. The five banks stand at
x = 20.16, 456.96, 893.76, 1,590.72 and 2,027.52 um, y = 474.68 um, with a
gap of 280.32 um from 1,310.40 um. Their registers take the rows from
y = 446.04 to 457.38 um.

At global placement, on placement parasitics at the slow corner, setup WNS
is +0.196 ns and TNS 0. The ten worst paths:

.. list-table::
   :header-rows: 1

   * - Slack, ns
     - Start
     - End
   * - 0.196
     - ``u_forward.input_slice[3]``
     - ``u_forward.gen_mode[4].product_imag[21]``
   * - 0.205
     - ``u_forward.input_slice[3]``
     - ``u_forward.gen_mode[4].product_real[20]``
   * - 0.226
     - ``u_forward.input_slice[3]``
     - ``u_forward.gen_mode[4].product_real[21]``
   * - 0.243
     - ``u_forward.input_slice[3]``
     - ``u_forward.gen_mode[4].product_real[19]``
   * - 0.246
     - ``u_forward.input_slice[3]``
     - ``u_forward.gen_mode[4].product_imag[22]``
   * - 0.262
     - ``u_forward.input_slice[3]``
     - ``u_forward.gen_mode[4].product_real[22]``
   * - 0.267
     - ``u_forward.input_slice[3]``
     - ``u_forward.gen_mode[4].product_real[17]``
   * - 0.269
     - ``u_forward.input_slice[11]``
     - ``u_forward.gen_mode[3].product_imag[21]``
   * - 0.307
     - ``gen_bank[0].u_bank.u_sram.u_macro/A_DOUT[11]``
     - ``gen_bank[0].u_bank.read_data[11]``
   * - 0.307
     - ``gen_bank[1].u_bank.u_sram.u_macro/A_DOUT[11]``
     - ``gen_bank[1].u_bank.read_data[11]``

The later stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, ns
     - Worst read path, ns
     - Hold WNS, ns
   * - detailed placement
     - +0.223
     - +0.307
     - -0.546 (ideal clocks, repaired after the tree)
   * - clock tree
     - +0.200
     - +0.238 (bank 3)
     - +0.101
   * - global route
     - +0.235
     - not read
     - +0.101

The global route left 20 tracks of overflow on 20 gcell edges after the
first route and 12 after repair, all with free tracks, the tightest gcell
at (1,685 to 1,714 um, 130 to 158 um) in the inverse transform's band.

Checks
------

``make f160-check-floorplan`` runs the floorplan check on the grade's
detailed placement, with the grade's settings read after the released
ones. It passed 46 items, among them::

    PASS outline: die 2464.32 x 616.14 um, 4.000:1 against 4.0:1
    PASS start utilization: 54.1% of the core after the scan swap and the site step, spare cells included, target 54%
    PASS spare flops: 105 spare flops (spare_*_sdfrbp_1_*); none on a chain, CLK SCE SCD RESET_B D each driven by sg13g2_tielo
    PASS bank rows gen_bank[0].u_bank.u_sram.u_macro: 42 registers (16 read data, 16 write data, 8 address, 2 select and write) in the 4 rows from y 446.04 to 457.38 um under the bank
    PASS bank rows gen_bank[1].u_bank.u_sram.u_macro: 74 registers (32 read data, 32 write data, 8 address, 2 select and write) in the 4 rows from y 446.04 to 457.38 um under the bank
    46 passed, 0 failed

``make f160-check-sites`` gave::

    check_sites: PASS, every register within 5.0 um of its site and in bit order (2138 registers, 104 words, largest distance 0.00 um; 338 of the 338 registers at the bank pins listed, largest distance 0.00 um)

Both checks also passed on the clock tree's and the global route's DEFs,
where the hold repair has put buffers on the SRAM inputs. The bank-rows
run passed the same checks (46 items; 338 of 338 registers).

``make f160-checks-seen-failing`` builds three bad copies of the grade's
placed layout and requires each check to fail on its copy:

.. list-table::
   :header-rows: 1

   * - Copy
     - Check
     - Result
   * - ``gen_bank[1].u_bank.read_data[5]`` moved 10 um east in the DEF
     - site check
     - ``FAIL, 1 registers off site or without one`` (10.00 um)
   * - the bank registers left out of ``place_sites.tsv``
     - site check, with four bank rows
     - ``FAIL, 338 registers off site or without one``
   * - the same register moved four rows south in the DEF and the site list
     - floorplan check
     - ``FAIL bank rows gen_bank[1].u_bank.u_sram.u_macro: ... at 515.52 438.48`` (45 passed, 1 failed)

The site step's own count test stopped the step as it must when the ``D``
of ``gen_bank[2].u_bank.read_data[7]`` was cut from its pin in a copy of the
bank-rows run's ``pdn.odb``::

    bank_registers: gen_bank[2].u_bank.u_sram.u_macro 31 read data, 32 write data, 8 address, 2 select and write (...), 73 in all
    Error: level_stage.tcl, 10 bank_registers: gen_bank[2].u_bank.u_sram.u_macro should give as many read-data as write-data registers, ...

What was not run or stays open
------------------------------

- The grade was not routed in detail, and no sign-off command ran on any of
  these layouts, the early check included. Every slack here is an estimate
  from placement or global-route parasitics.
- At the clock tree the read paths of some banks lose up to 0.042 ns
  (bank rows) and 0.069 ns (grade) to the arrival at the macro's ``A_CLK``,
  which on the late path comes later than at its read-data registers. The
  bank rows do not address that.
- The bank rows cost the datapath bands four rows. On the trial outline the
  worst path fell by 0.032 ns at detailed placement and by 0.025 ns at the
  global route, which we did not study further.
- The write, address and control registers near the address pins stand up
  to 28.80 um from their pins. Their paths were not read.
- The register query knows the kinds of pin by the SRAM's names
  (``A_DOUT``, ``A_DIN``, ``A_ADDR``) and expects two control registers. A
  macro with other pins or controls needs the query changed.
- The floorplan check compares the outline with the released 4:1, since
  the grade's aspect is computed in its settings. The 3.9996:1 die passes
  within the check's 0.5%.
- The die area of 1,518,366 um2 is not yet among the grade's locked limits.
- The global route readings of the read paths on a reloaded database gave
  0.02 to 0.05 ns less slack than the stage's own report, so only the
  stage's figure is quoted for that stage.
- The spare check is not a target of the grade yet. It ran once by hand.
- The trial's global route was run outside its build folder, and only its
  log was kept.

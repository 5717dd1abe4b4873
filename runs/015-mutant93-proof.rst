Control mutant 93: the SRAM pins proved unchanged
=================================================

Control mutant 93 of the top's draw (``rtl/cwbf_bank.sv:56``, ``phase[0]``
stuck at 0 in ``else if (!phase[0])``) makes the SRAM port registers of a
bank, ``sram_write`` and ``sram_address``, load at every CLK edge in place of
the odd edges alone. It survived in runs 19 and 22 and survives again here:

.. code-block:: text

   signoff run signoff/cwbf_top.toml --only mutants -j 3 --out build/signoff/mutants-top

   PASS  mutants      2 of 2 items passed, 666 s
           note: survivor 93 (control): rtl/cwbf_bank.sv:56: u_group0.phase[0] stuck at 0 as the condition
                 of 'end else if (!phase[0]) begin', in the logic of u_group0.g_bank[0].u_bank.sram_address

The check gave 28 of 30 over all modules (2 others proved equivalent) and
19 of 20 in control logic (1 other proved equivalent). The survivors were
1 and 14 over all modules and 93 in control logic. We found no input
sequence that shows mutant 93, and proved instead that every SRAM samples
the same pins as in the design.

Why no bench can catch it
-------------------------

Edges are numbered as in the specification (section Time reference), and the
register loaded at edge n takes the values held in cycle n-1. CLK_D2 rises at
the even edges, where every SRAM samples what its pins held in cycle n-1.

.. list-table::
   :header-rows: 1

   * - edge n
     - CLK_D2 edge
     - design's port registers after edge n
     - mutant's port registers after edge n
   * - odd
     - no
     - loaded from cycle n-1
     - loaded from cycle n-1
   * - even
     - yes, samples the values held after edge n-1
     - held from cycle n-2
     - loaded from cycle n-1

The two versions load the same values at every odd edge, and every CLK_D2
edge samples what the last odd edge loaded. The mutant's extra load at an
even edge is overwritten at the next odd edge before any SRAM clock sees it.
The registers feed nothing but the SRAM (section MEMORY of the bank), so
beam_sum and cfg_rdata cannot differ either.

The extra load does hold another value for one cycle when a slot's
``coarse`` setting changed at the odd edge before it. At the top that never
happens in functional mode (``scan_en`` low), because ``cfg_apply`` acts
only at frame starts, which are even edges, so there even the register
contents agree. The release 1.0.1 record named that case as the way to
catch the mutant, but the SRAM never samples it, so no bench run can show
it, whatever the CLK phase of an apply.

The proof
---------

``make prove-bank-ports`` runs formal/bank_ports.sby. It holds the design's
group and a copy with the mutant in both banks side by side, driven by group
tap 0 of the real ``cwbf_clkgen``. The kit's clock gate is modelled by its
function (a latch open while CLK is low, ANDed with CLK), and Yosys's
multiclock mode makes CLK a free input, so CLK_D2 comes from the divider
enable and its gate exactly as in the RTL. A register on CLK_D2 in the miter
takes each bank's pins (enable, write, address, write data) at every CLK_D2
edge, and the assertion is that the two groups' samples are equal. rst_n is
held low until the first CLK edge, and after that rst_n, ``scan_en``,
``mod_bit`` and the configuration bus are free at every step, so
``cfg_apply`` may come at any edge. The SRAM's read data is left free,
because no pin depends on it.

.. list-table::
   :header-rows: 1

   * - task
     - engine
     - result
     - time
   * - ``prove``
     - abc scorr and pdr
     - PASS, full proof (no depth bound)
     - 1,071 s
   * - ``prove``, first trial
     - abc pdr alone
     - PASS, full proof (invariant at frame 108)
     - 1,307 s
   * - ``cover``
     - smtbmc z3, depth 20
     - PASS, both banks' registers apart at step 15
     - 73 s

In the cover trace channel 0's coarse setting changes from 2 to 0 at edge 3
(an apply in cycle 2). At edge 4 the mutant's read address takes the new
value (address 0) and the design's keeps 62, while both SRAMs sample 62 at
that edge, before either register changes.

``make prove-bank-ports-faults`` runs two inputs that must fail, and both do,
in 23 s together:

- ``odd``: port registers that load at the CLK_D2 edges (``phase[0]`` in
  place of ``!phase[0]``). Failed at step 11.
- ``shift``: mutant 93 with ``test_mode`` free. In shift mode every CLK pulse
  passes to CLK_D2, and an apply or an open active gate (``scan_en``) at an
  odd edge then reaches the pins. Failed at step 11.

What the proof leaves out
-------------------------

- It holds ``test_mode`` at 0. The shift fault shows that the mutant can
  reach the SRAM pins in shift mode, where the specification gives the data
  path no function.
- It is zero-delay: CLK and CLK_D2 registers sample at a shared edge before
  either changes, as in the RTL simulation. In silicon the mutant's
  registers would change just after every CLK_D2 edge. Static timing
  checks hold at those SRAM pins at every edge for the design too, because
  no exception relies on the odd-edge loading.
- It uses tap 0. The other taps have identical copies of ``d2_enable``.
- It compares the SRAM's pins, not the group's outputs. The step from equal
  pins to equal outputs is the argument above, and it was not run as a proof.

The sign-off command still counts 93 as a survivor, since it does not read
this proof, and the control bar passes without it (19 of 20 against at
least 14). No bench run was added.

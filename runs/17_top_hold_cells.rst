17: the top's hold cells by class
=================================

The top holds 810 hold cells, 9,616 um2 and 2.44% of its cell area, against
the limit of 2%. This run sorts them by the path that each one serves, finds
the slack that each endpoint would have without them, and takes the largest
class to its cause. The layouts are those of runs/14 (commit 7628de0).

Method
------

``scripts/hold_endpoints.tcl`` reads the top's layout as sign-off exported
it, follows each hold cell's output to the register, block and port pins
behind it, and reports the worst hold path at each such endpoint. It was run
in all five constraint sets (the flow's and the four signed-off modes) at both
corners, in three states:

- with the hold cells, on sign-off's extraction;
- with the hold cells, on the placement estimate;
- without them, on the placement estimate, after each cell's loads are joined
  to its input net again.

``scripts/hold_classes.py`` then gives each cell to the endpoint behind it
that needs the most in the flow, and sorts endpoints by the flow's worst path
to them. The stage of each cell comes from the hold cell names in the flow's
``4_cts`` and ``5_1_grt`` databases.

Classes
-------

"Without" is the worst hold slack without the hold cells, on the placement
estimate, at the worse corner. "Failing" counts endpoints that go below zero
without them in a signed-off mode. "With" is sign-off's own figure, on its
extraction.

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area (um2)
     - endpoints
     - without, flow (worst / median, ns)
     - failing in sign-off modes without
     - without, sign-off modes (ns)
     - with, sign-off (ns)
     - cells from clock tree / global route / ECO
   * - crossing ``clk_reg`` / ``clk_sample``
     - 682
     - 7,786
     - 347
     - -0.166 / -0.020
     - capture 103, shift 103
     - -0.097
     - +0.191
     - 211 / 468 / 3
   * - scan step, partition to top tail
     - 53
     - 816
     - 20
     - -0.587 / -0.485
     - capture 20, func 16, bist 16
     - -0.621
     - +0.428
     - 18 / 35 / 0
   * - functional, within the top
     - 52
     - 688
     - 39
     - -0.283 / -0.072
     - capture 30, func 26, bist 26
     - -0.316
     - +0.212
     - 0 / 51 / 1
   * - input ports
     - 9
     - 145
     - 9
     - -0.159 / -0.075
     - func 9, bist 9, capture 7, shift 7
     - -0.159
     - +0.094
     - 9 / 0 / 0
   * - output ports
     - 7
     - 80
     - 5
     - +0.130 / +0.373
     - none
     - +0.055
     - +0.393
     - 3 / 2 / 2
   * - ``scan_en``
     - 1
     - 7
     - 1
     - +0.542
     - none
     - not timed
     - not timed
     - 0 / 0 / 1
   * - delay cells of other repairs
     - 6
     - 94
     - 0
     -
     -
     -
     -
     - 0 / 5 / 1

The crossings are the handshake-held buses between the register file and
the sample domain (``u_cfg_cdc.cfg_*``, ``u_mem_bridge.pair_mem_wdata``,
``u_regfile.mem_rdata_reg``) and the first stages of their synchronizers.
Functional modes do not time their hold. Capture and shift do, because both
trees then carry ``scan_clk[0]``, and the flow keeps them checked on the two
functional clocks as a stand-in for capture. Of the 347 endpoints, 103 fail
in capture without hold cells, all at the fast corner and by at most
0.097 ns. The cells put them at +0.191 ns or more, and 468 of the 682 came
from the repair at global routing, mostly as ``sg13g2_buf_1`` steps of about
0.04 ns (340 of the 561 cells that stage inserted).

The scan steps from a partition's ``scan_out`` to the top's tail flops are
safe in shift (+3.386 ns without hold cells) but fail in capture, func and
bist by up to 0.621 ns, where ``SCD`` is not selected and is still timed. The
port classes are small.

Cause of the crossings
----------------------

A crossing's data path is a flop and one gate, about 0.19 ns at the fast
corner. Its two clock paths part at the root muxes, so only the test clock's
input buffer is common, and the 5% derate acts on each whole tree of about
2.2 to 2.5 ns. The worst capture path, without its hold cells:

.. code-block:: text

   Startpoint: u_regfile.u_mem.req$_DFFE_PP_ (scan_clk)
   Endpoint: u_mem_bridge.u_mem.u_req_sync.meta$_DFF_P_ (scan_clk)
     0.077    0.146 ^ u_clock_root.u_reg_mux.u_cell/X (sg13g2_mux2_2)
     ...      1.159 ^ u_clock_root_u_reg_mux_u_cell_pad_buffer_19/X (sg13g2_buf_4)
     0.001    2.196 ^ u_regfile.u_mem.req$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
              2.383   data arrival time
     0.088    0.164 ^ u_clock_root.g_group[0].u_mux.u_cell/X (sg13g2_mux2_2)
     0.000    2.532 ^ u_mem_bridge.u_mem.u_req_sync.meta$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    -0.007    2.575   clock reconvergence pessimism
             -0.097   slack (VIOLATED)

The trees themselves are balanced. Over the 309 crossings from ``clk_reg``
the capture flop's clock comes 0.011 ns later on average at the fast corner
in capture (-0.035 to +0.031 ns). The flow's stand-in starts the two clocks at
their own ports and has no common path at all, which gives -0.166 ns at the
same endpoint, and its repair then aims at +0.1 ns above that.

Trial: test clock of the register file from group 0's padding
-------------------------------------------------------------

The register mux took its test input from the end of group 0's padding,
where group 0's tree begins, in place of ``scan_clk[0]`` at the root, so that
in test mode the two trees share group 0's mux and its 15 pad buffers. The
register mux still passes ``scan_clk[0]`` alone in test mode. Its own padding
was set against group 0's tree below that point:

.. code-block:: text

   FLW-0923 u_clock_root.u_reg_mux.u_cell: tree 1.257 ns below the mux,
            u_clock_root.g_group\[0\].u_mux.u_cell's 1.327 ns below u_clock_root_g_group__0___u_mux_u_cell_pad_net_14
   FLW-0920 u_clock_root_u_reg_mux_u_cell: 0 buffers behind the mux

The clock tree stage was run from the signed-off ``3_place.odb`` on two
threads, once with the scripts as they are and once with the change. The
original stage was reproduced exactly (221 endpoints, 241 hold cells).
``scripts/hold_need.tcl`` then took each result's hold cells out and repaired
hold again in one mode at one corner, with the flow's margin of 0.1 ns, on the
placement estimate:

.. list-table::
   :header-rows: 1

   * - repair after the clock tree
     - as signed off
     - trial
   * - flow's own repair (both corners, flow constraints)
     - 241 cells, 3,413 um2
     - 1,724 cells, 26,869 um2
   * - capture, fast: endpoints below zero, cells needed
     - 24, 222 cells (2,246 um2)
     - 13, 163 cells (1,557 um2)
   * - capture, slow
     - 8, 23 cells (285 um2)
     - 0, 9 cells (102 um2)
   * - shift, fast
     - 9, 202 cells (1,916 um2)
     - 1, 145 cells (1,288 um2)
   * - shift, slow
     - 8, 10 cells (152 um2)
     - 0, 1 cell (15 um2)
   * - flow constraints, fast / slow, cells needed
     - 242 / 64
     - 1,347 / 1,259

In the modes that need these cells the shared padding saves about 30% of the
hold area after the clock tree. The flow's stand-in check cannot see it. With
the register branch no longer padded, the functional ``clk_reg`` reaches its
flops 2.4 ns before ``clk_sample`` (-2.446 ns at the slow corner), and the
flow's repair more than septuples. We tried to let the flow check the
crossings through the shared padding with a generated clock at the register
mux, for hold alone. The timer gave it no source latency, since
``test_mode`` held at 0 cuts the mux's test input.

The change is therefore not carried. It pays only if hold repair reads the
capture and shift constraints for these paths, in place of the flow's
two-port check. That needs repair over several modes, which the flow does not
yet have.

What was not run
----------------

- The trial went no further than the clock tree stage. No global routing,
  ECO or sign-off was run on it, and equivalence of the reconnected test
  input was not checked.
- The "without" slacks are on the placement estimate. With the cells in,
  that estimate reads 0.1 to 0.5 ns below sign-off's extraction at each
  class's worst endpoint, so the needed slacks above are on the pessimistic
  side.
- The repair at global routing, which placed 468 of the crossings' cells as
  small buffers, was not tried with other cell choices or margins here.
- The scan-step class (``SCD`` timed where it is not selected) and the port
  classes were not taken further.

Commands
--------

On the signed-off top, each mode and corner, state ``with`` or ``without``
and parasitics from the extraction or ``placement``:

.. code-block:: text

   HOLD_LIBERTY="..." HOLD_DB=final.odb HOLD_PARASITICS=placement \
     HOLD_SDC=flow/constraints/annecy_rdc.capture.sdc HOLD_STATE=without \
     HOLD_OUT=capture_fast_est_without openroad -exit scripts/hold_endpoints.tcl
   python3 scripts/hold_classes.py FOLDER --tsv endpoints.tsv \
     --stage cts=4_cts_names.txt grt=5_1_grt_names.txt

On a clock tree stage's result, in the router, the same variables with
``HOLD_MARGIN=0.1`` and ``scripts/hold_need.tcl``.

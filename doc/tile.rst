Tile boundary
=============

``mac_tile`` is hardened once and placed eight times. Every input is
registered at the tile edge and every output leaves from a register, so each
path across the boundary is register to register. ``ROWS`` is a parameter of
the tile, 4 in Neva-MAC.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst``
     - in
     - 1
     - synchronous reset, active high, registered at the edge
   * - ``act_in``
     - in
     - 14·ROWS
     - coded activation of row r at bits 14r+13 : 14r
   * - ``weight_in``
     - in
     - 32
     - weight of tile column c at bits 8c+7 : 8c
   * - ``step_valid``
     - in
     - 1
     - ``act_in`` and ``weight_in`` carry a step
   * - ``step_first``
     - in
     - 1
     - first step of a chunk, read only with ``step_valid`` (the accumulator
       takes preload + product)
   * - ``step_last``
     - in
     - 1
     - last step of a chunk, read only with ``step_valid`` (the drain
       registers take the final sums)
   * - ``fault_en``
     - in
     - 1
     - invert one product bit of this step, read only with ``step_valid``
   * - ``fault_row``, ``fault_col``
     - in
     - 2, 2
     - unit that the fault hits
   * - ``fault_bit``
     - in
     - 5
     - product bit that the fault inverts (0 to 20)
   * - ``drain_valid``
     - in
     - 1
     - one drain and preload shift
   * - ``preload_sel``
     - in
     - 2
     - 0 zero, 1 ``preload_in``, 2 the psum leaving the same column, read
       only with ``drain_valid``
   * - ``preload_in``
     - in
     - 34
     - preload value, read only with ``drain_valid``
   * - ``psum_valid``
     - out
     - 1
     - ``psum_out`` and ``psum_flag`` carry a drained psum
   * - ``psum_out``
     - out
     - 34
     - drained psum
   * - ``psum_flag``
     - out
     - 1
     - the residue of ``psum_out`` is not zero
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - the tile's two scan chains (``scan_out`` is 0 in the RTL)

Timing at the boundary
----------------------

Cycle numbers are those at the tile's ports.

* A step presented in cycle t has its product registered in P at the edge
  ending cycle t+1 and added into A at the edge ending t+2. ``step_first``
  makes A take D + P, other steps A + P. ``fault_en`` travels with its step.
* ``step_last`` in cycle t makes D of every unit take the final sum at the
  edge ending t+2, straight from the adder, at the same time as A.
* ``drain_valid`` may be presented from cycle t+2 on. A chunk's 4·ROWS drain
  shifts are counted inside the tile. Shifts ROWS·j to ROWS·j+ROWS-1 move
  column j down by one unit each. The value leaving row ROWS-1 goes to the
  column's checker, and row 0 takes the preload that ``preload_sel`` selects.
  Only the shifting column moves.
* Drained psum number i (0 to 4·ROWS-1) is column i / ROWS, row
  ROWS-1-(i mod ROWS). It appears at ``psum_out`` with ``psum_valid`` and its
  ``psum_flag`` 4 cycles after its ``drain_valid``: input register, shift,
  checker stage, output register.
* Preload number i ends in the unit that psum i left, so a preload order equal
  to the drain order puts every value back in its unit. ``preload_sel`` = 2
  recirculates a column, which is how a one-block job carries its psums to the
  next chunk without a read of the psum buffer.
* The next chunk's ``step_first`` may be presented in the same cycle as the
  last ``drain_valid``. With ``step_last`` in cycle t, the 4·ROWS drains in
  cycles t+2 to t+4·ROWS+1 and the next ``step_first`` in t+4·ROWS+1, a
  block-chunk takes 256 + 4·ROWS cycles (272 at ``ROWS`` = 4).
* The drain counter returns to 0 after 4·ROWS shifts and on reset.

A drain whose psums the top discards (the preload of a rerun) shifts out stale
values, which may be flagged. The top ignores ``psum_valid`` and ``psum_flag``
for such a drain.

Details at the boundary
-----------------------

* ``preload_sel`` = 3 selects zero, as 0 does.
* ``rst`` is registered at the edge like every other input. A step or drain
  presented while ``rst`` is high is dropped, and the output pipeline and the
  drain counter are cleared. ``rst`` does not clear P, A or D, and a step
  presented before ``rst`` still completes. One cycle of ``rst`` is enough,
  and the cycle after it falls is accepted.
* ``scan_en`` and ``scan_in`` are not registered. ``scan_en`` goes straight to
  the test pins of the clock gates.
* While ``psum_valid`` is low, ``psum_out`` holds the last drained psum and
  ``psum_flag`` is 0.
* The checker reads the column's bottom drain register. The two registers
  after it, on the way to ``psum_out``, are not covered by the residue check.
* A final-sum load and a drain shift must not fall on the same edge. If they
  do, the final sum is taken.
* The units are the generate instances ``g_row[r].g_col[c].u_unit``. Their
  registers are ``p_reg``, ``acc_reg`` and ``drain_reg``.

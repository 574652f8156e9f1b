Solver
======

The solver turns a fit pass's 64 row records into the six surface coefficients. While the pass runs it folds each row record into 21 exact integer sums with powers of ``yc``. After the last row it converts the sums into a small floating format, factorizes the 6x6 normal matrix as LDL^T with the right-hand side carried along as a seventh row, substitutes back, and converts the result to Q19.20. The solve is a fixed program of 167 cycles on one multiplier and one adder, and one more cycle copies the result to ``coefficients``, so a solve takes 168 cycles whatever the data and ``SOLVE_CYCLES_MAX`` reads 168 once a solve has run. This section is the contract between ``sdd_solver`` and the reference model ``model/sdd_solver.py``, which reproduces every result bit for bit.

Ports
-----

========================== ===== ===== ===================================================================
Port                       Dir   Width Function
========================== ===== ===== ===================================================================
``clk``                    in    1     core_clk
``rst_n``                  in    1     synchronized core reset, active low
``test_enable``            in    1     ``test_mode`` or ``scan_en``, for the unit's clock gate
``pass_start``             in    1     one-cycle pulse at the start of a fit pass
``pass``                   in    2     ``PASS_FIT1`` to ``PASS_FIT3``, valid with ``pass_start``
``row_written``            in    1     the reducer has written a row record
``row_written_y``          in    6     row of that record
``ps_read``                out   1     one-cycle read request to the reducer
``ps_read_row``            out   6     row to read
``ps_read_valid``          in    1     the answer is on ``ps_read_record``
``ps_read_record``         in    320   the row record
``coefficients``           out   240   ``C_k`` in bits ``40k+39:40k``, Q19.20
``solve_done``             out   1     one-cycle pulse, the coefficients of the pass are out
``fallback``               out   1     the pass fell back, valid with ``solve_done``
``solve_cycles``           out   9     cycles from the pass's 64th ``row_written`` to ``solve_done``
========================== ===== ===== ===================================================================

All outputs are registered. ``coefficients`` are all zero after reset and change only in the cycle in which ``solve_done`` is high.

Operation
---------

``pass_start`` resets the row count and takes ``pass``, and the first row of the pass replaces the 21 sums instead of adding to them. Every ``row_written`` sends one read of that row (``ps_read`` in the next cycle), and the record that answers it is folded. The 64th ``row_written`` after ``pass_start`` starts the solve program in the next cycle, and ``solve_done`` follows the 64th ``row_written`` by exactly **S = 168 cycles**, with ``solve_cycles`` = 168. The sequencer gives ``pass_start`` only while the solver is idle, that is before the first pass and after each ``solve_done``.

When the pass falls back, ``coefficients`` keep their previous values, except in ``PASS_FIT1``, where they become zero (the previous pass's coefficients are zero before pass 1). Pass 1 sees the same unweighted matrix on every tile and never falls back, so this case is reached only from a unit testbench.

The fold relies on two properties of the reducer's read port: consecutive ``row_written`` pulses are at least 8 cycles apart (64/``LANES`` in a fit pass), and ``ps_read_valid`` comes 2 cycles after ``ps_read``, or 3 when the read meets one of the reducer's own writes. Records therefore arrive at least 7 cycles apart and at most 4 cycles after their ``row_written``. The solve program assumes that latest arrival.

The unit's clock gate runs the clock from ``pass_start``, ``row_written`` or a read answer until the fold and the program are idle again, and stops it between rows, between passes and during the final pass.

Fold
----

We fold digit-serially, seven bits a cycle, over eight cycles a row. A record is loaded into eight field shift registers when it arrives, and each register then gives one 7-bit digit a cycle, low digit first and sign-extended. The eighth digit is always the field's sign, which is kept aside, so a record that arrives 7 cycles after the previous one waits one cycle in the field registers while that digit goes out. Each field runs through a chain of digit multipliers by the row's ``yc``, one per power, so chain level ``b`` carries the digits of ``S_a yc^b`` or ``T_a yc^b`` one cycle behind level ``b-1``. A digit multiplier forms ``d |yc| + carry`` and passes the low seven bits on and the rest as the next carry. For a negative ``yc`` it takes the complemented digits and starts with ``|yc|`` as the carry, because ``-X = ~X + 1``, so its array stays unsigned. All words are taken modulo 2^56, which is exact because no product or sum reaches 2^55.

Each of the 21 sums lives in a ring of 7-bit digits that rotates by one digit each time it adds one, and is back in place after its last digit. A ring holds only as many digits as its sum needs at full scale (every weight 1024, every height 65535):

============================== ============ ======= ===========
Sums                           Chain level  Digits  Final in
============================== ============ ======= ===========
M(0,0)                         0            4       8
M(1,0), M(2,0)                 0            5       9
M(0,1), M(1,1)                 1            5       10
M(0,2)                         2            5       11
M(3,0)                         0            6       10
M(2,1)                         1            6       11
M(1,2)                         2            6       12
M(0,3)                         3            6       13
M(4,0)                         0            7       11
M(3,1)                         1            7       12
M(2,2)                         2            7       13
M(1,3)                         3            7       14
M(0,4)                         4            7       15
R(0,0)                         0            6       10
R(1,0)                         0            7       11
R(0,1), R(1,1)                 1            7       12
R(2,0)                         0            8       12
R(0,2)                         2            8       14
============================== ============ ======= ===========

The last column is the first program cycle in which the sum holds its final value, counting program cycle 0 as the cycle after the 64th ``row_written``. It takes the latest record arrival and a one-cycle wait for the previous row in the digit engine into account. The widest sum, ``R(2,0)`` or ``R(0,2)`` at up to 3.75e14, needs 50 bits.

Floating format
---------------

A value is a sign ``s``, a 12-bit two's complement exponent ``e`` and a 32-bit mantissa ``m`` with an explicit leading one, and stands for ``(-1)^s m 2^(e-31)``. Zero has ``m`` = 0, ``s`` = 0 and ``e`` = 0. Every operation returns its exact result rounded toward zero to 32 significant bits:

- conversion of a fold sum,
- multiplication, except that the multiplier leaves out the products of the low 12 bits of its first mantissa with the low 16 bits of the second (below 2^28 against a product of at least 2^62, see below),
- addition and subtraction, where the smaller operand is aligned with one guard bit and a sticky bit, which is enough for an exact truncation.

The mantissa product of ``a`` and ``b`` is ``2^16 a b_h + 2^12 a_h b_l``, with ``b_h`` and ``b_l`` the high and low 16 bits of ``b`` and ``a_h`` the high 20 bits of ``a``. The result is its top 32 bits from the leading one, with the exponent ``e_a + e_b`` or one more.

Exponents never leave the 12-bit range in a solve that does not fall back. The model's checks see -56 to 80, on full-scale tiles and on passes with only a few weighted pixels. In a solve that falls back, values after the failing pivot are not used, so their exponents may wrap.

Reciprocal
----------

The reciprocal of a pivot ``D = (-1)^s m 2^(e-31)`` is ``(-1)^s x 2^((-e-1)-31)``, where ``x`` approximates ``2^63 / m``. The seed comes from a 256-entry table indexed by mantissa bits 30:23:

    ``x0 = 2^31 + 2^22 (floor(2^18 / (257 + index)) - 512)``

which lies at or below ``2^63 / m`` for every mantissa of its interval. One step of fourth order then gives ``x``, with every product truncated:

#. ``t`` = the normalized mantissa of the product of ``m`` and ``x0``, and ``u`` = the bitwise complement of ``t`` in 32 bits,
#. ``x1 = x0 + floor(P(x0, u) / 2^32)``,
#. ``u2 = floor(P(u, u) / 2^32)``,
#. ``x = x1 + floor(P(x1, u2) / 2^32)``,

where ``P`` is the multiplier's mantissa product above.

This is ``x0 (1 + e)(1 + e^2)`` with ``e = 1 - m x0 / 2^63``, and its relative error is below 2^-29 (the model checks 2^-28 over 21,000 mantissas). The reciprocal of a pivot on the write bus in cycle ``w`` is usable in cycle ``w + 11``.

Factorization and substitution
------------------------------

``N`` and ``v`` are converted from the sums as the specification's section Arithmetic defines them. Below, ``A`` is the lower triangle of ``N`` as it is updated in place, ``V`` is ``v``, and ``mul``, ``add`` and ``sub`` are the truncating operations above. For ``j`` = 0 to 5:

#. The pivot is ``D_j = A[j][j]``. If ``D_j`` is not positive, or is below ``2^-20 N_jj`` (the converted diagonal with its exponent lowered by 20), the pass falls back.
#. ``r = 1/D_j`` as above, and ``W_i = A[i][j]`` for ``i > j``.
#. For ``j < 5``, the next pivot first: ``A[j+1][j+1] = sub(A[j+1][j+1], mul(mul(W_(j+1), W_(j+1)), r))``.
#. ``L_i = mul(W_i, r)`` for ``i > j``, and ``y_j = mul(V[j], r)``. ``A[i][j]`` becomes ``L_i`` and ``V[j]`` becomes ``y_j``.
#. ``A[i][k] = sub(A[i][k], mul(L_i, W_k))`` for ``j < k <= i``, except the next pivot, and ``V[k] = sub(V[k], mul(y_j, W_k))`` for ``k > j``.

Then for ``k`` = 5 down to 0: ``c_k = V[k]``, and ``V[i] = sub(V[i], mul(A[k][i], c_k))`` for ``i < k``. Each ``c_k`` is converted to ``C_k``: ``c_k 2^20`` rounded toward zero and saturated to -2^39 and 2^39 - 1.

The next pivot's update uses ``W^2 r`` rather than ``L W``. This takes one multiplication off the dependent chain from one reciprocal to the next, which is the longest path of the solve.

Solve program
-------------

The datapath is one 32x32 multiplier (three cycles from issue to result, operands included), one adder (three more cycles), the reciprocal's registers, a converter from the fold's rings and one to Q19.20 (two cycles each), and a store of 27 values (the lower triangle and ``V``) with one write bus. A program word a cycle selects the operation and its operands. The program is scheduled by ``model/sdd_solver.py``, which also writes ``rtl/sdd_solver_program.sv`` and runs the program cycle by cycle against the algorithm above. An adder operand read from the store is refreshed from the write bus for two cycles after its issue, so an update of a value can issue four cycles after the previous update of the same value.

The longest chain runs from the conversion of ``N_00`` through the six reciprocals and pivot updates (19 cycles a pivot) and the back substitution (6 cycles a coefficient). The multiplier does 115 operations and is nearly saturated during the first three columns, which costs about 20 cycles over the chain alone. From the 64th ``row_written``:

======================================================= =======
Step                                                    Cycles
======================================================= =======
fold of the last record until ``M(0,0)`` is final        9
conversion of ``N_00``                                   2
factorization until ``y_5`` is on the write bus          123
back substitution until ``c_0`` is on the write bus      30
conversion of ``c_0`` and its store write                3
copy to ``coefficients`` and ``solve_done``              1
**S**                                                   **168**
======================================================= =======

Modules
-------

================================ ===================================================================
Module                           Contents
================================ ===================================================================
``sdd_solver``                   row reads, program sequence, store, column and lower buffers, operand selection, write bus, pivot test, outputs, unit clock gate
``sdd_solver_fold``              field registers, digit engine control, 13 chain links, 21 rings, readout
``sdd_solver_digit_multiplier``  one chain link
``sdd_solver_ring``              one sum
``sdd_solver_reciprocal``        seed table, the registers of the reciprocal's step, two reciprocal registers
``sdd_solver_program``           the program, generated by ``model/sdd_solver.py``
``sdd_float_multiplier``         two-stage product
``sdd_float_adder``              three-stage sum
``sdd_float_from_integer``       two-stage conversion of a sum
``sdd_float_to_fixed``           two-stage conversion to Q19.20
================================ ===================================================================

Checks
------

``model/check_solver.py`` runs the model on full-scale and realistic tiles (quadratic surfaces with noise, pits, bumps and a scratch, heights clipped to 0 and 65535) through three fit passes with the lane arithmetic of ``model/sdd_fit.py``. It fails if a folded sum exceeds its ring or 51 bits, if an exponent leaves the format in a solve that does not fall back, if the fixed-point surface deviates from the float64 fit by more than 0.05 height units anywhere on the tile, if the reciprocal's relative error exceeds 2^-28, or if the program run differs from the algorithm in any bit. It also shows that a pass with all weights zero and a step edge weighted only in the columns ``xc = -43`` and ``43`` (rank 5) fall back and keep the previous coefficients.

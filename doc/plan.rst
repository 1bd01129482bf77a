Bhilai-ACQ plan
===============

Arithmetic
----------

Every operation below is exact integer arithmetic. ``>>>`` is an arithmetic
right shift (floor division by a power of two). A value called n-bit signed is
two's complement.

Window
~~~~~~

The coefficient of point i (0 to 255) of a block is ``c[i] = c[255 - i]``,
with ``c[i] = min(65535, floor(65536 * 0.5 * (1 - cos(2 * pi * (i + 0.5) /
256)) + 0.5))`` for i = 0 to 127. Each 12-bit component x of a point becomes
``(x * c[i] + 32768) >>> 16``, which is 12-bit signed.

FFT
~~~

The transform is a 256-point decimation-in-frequency FFT in eight radix-2
stages with the rotators of the radix-2^4 decomposition. Stage s (1 to 8)
pairs stream positions t and t + L, L = 2^(8-s), within each group of 2L, and
gives a + b at t and a - b at t + L. The data after stage s and its
rotator is (13 + s)-bit signed for s = 1 to 7: stage 1 sign-extends its
12-bit inputs to 14 bits, and each later butterfly is one bit wider than its
input. A rotator keeps its input's width; the magnitude of a partial sum of
2^s windowed points stays below 2^(12 + s), so no result overflows. Stage 8's
butterfly output (21 bits) is saturated to 20-bit signed. The window bounds
the result well inside 20 bits, so the saturation never acts on windowed
data.

After stage s a stream position t has bits t7 (first) to t0. The rotators
multiply the point at position t by W^e, with W = exp(-j 2 pi / M):

.. list-table::
   :header-rows: 1

   * - after stage
     - M
     - exponent e
   * - 1
     - 4
     - t6 * t7
   * - 2
     - 8
     - t5 * (t7 + 2 t6)
   * - 3
     - 16
     - t4 * (t7 + 2 t6 + 4 t5)
   * - 4
     - 256
     - (t mod 16) * (t7 + 2 t6 + 4 t5 + 8 t4)
   * - 5
     - 4
     - t2 * t3
   * - 6
     - 8
     - t1 * (t3 + 2 t2)
   * - 7
     - 16
     - t0 * (t3 + 2 t2 + 4 t1)

The M = 4 rotators are exact: (x + jy)(-j) = y - jx. Every other rotator
multiplies by the coefficients of angle theta = 2 pi e / M,
``C = floor(16384 * cos(theta) + 0.5)`` and ``S = floor(16384 * sin(theta) +
0.5)``, and gives ``((x * C + y * S + 8192) >>> 14) + j ((y * C - x * S + 8192)
>>> 14)``. After stage 8, position
t holds FFT bin bitrev8(t).

Power
~~~~~

``power = min((I * I + Q * Q) >>> power_shift, 2^24 - 1)`` on the 20-bit FFT
output.

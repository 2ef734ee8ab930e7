Bullhead-RTE transform matrices
===============================

Every pass of the block multiplies by an N-point integer matrix T, where N is 4, 8, 16 or 32. Row k of T is basis function k and column n is tap n. A forward pass turns a vector x into ``y[k] = sum over n of T[k][n]*x[n]``, and an inverse pass turns y back into ``x[n] = sum over k of T[k][n]*y[k]``. Each standard has its own DCT-II, DST-VII and DCT-VIII matrices. Every coefficient fits 8-bit two's complement: the largest magnitude is 90 in VVC and 45 in AVS3.

The VVC matrices are those of ITU-T H.266 | ISO/IEC 23090-3, section 8.7.4 (transformation process, with its transformation matrix equations). The AVS3 matrices are those of the AVS3 video standard (T/AI 109.2, IEEE 1857.10), transform section. The AVS3 entries equal the orthonormal basis values scaled by 32*sqrt(N) and rounded to the nearest integer, ties away from zero, so they have half the scale of the VVC entries.

No matrix needs to be stored whole. Each follows from a short list of magnitudes and a rule that gives the sign and the list index of every entry. The rules below reproduce every entry of all 24 matrices exactly, so no matrix is listed in full.

DCT-II
------

Row 0 holds the DC value in every column: 64 in VVC and 32 in AVS3. For k of 1 and above, entry ``T[k][n]`` follows from the angle ``a = k*(2n+1) mod 4N``:

.. list-table::
   :header-rows: 1

   * - angle a
     - sign
     - index i
   * - 0 < a < N
     - +
     - a
   * - N < a < 2N
     - -
     - 2N - a
   * - 2N < a < 3N
     - -
     - a - 2N
   * - 3N < a < 4N
     - +
     - 4N - a

The entry is then ``sign * C[i*32/N]``, where C is the standard's magnitude list by angle index m (an angle of m*pi/64). Because N is a power of two and 2n+1 is odd, the angle is never a multiple of N for k of 1 and above, so no DCT-II entry is zero.

.. list-table:: DCT-II magnitudes C[m]
   :header-rows: 1

   * - m
     - VVC
     - AVS3
     - m
     - VVC
     - AVS3
   * - 1
     - 90
     - 45
     - 17
     - 61
     - 30
   * - 2
     - 90
     - 45
     - 18
     - 57
     - 29
   * - 3
     - 90
     - 45
     - 19
     - 54
     - 27
   * - 4
     - 89
     - 44
     - 20
     - 50
     - 25
   * - 5
     - 88
     - 44
     - 21
     - 46
     - 23
   * - 6
     - 87
     - 43
     - 22
     - 43
     - 21
   * - 7
     - 85
     - 43
     - 23
     - 38
     - 19
   * - 8
     - 83
     - 42
     - 24
     - 36
     - 17
   * - 9
     - 82
     - 41
     - 25
     - 31
     - 15
   * - 10
     - 80
     - 40
     - 26
     - 25
     - 13
   * - 11
     - 78
     - 39
     - 27
     - 22
     - 11
   * - 12
     - 75
     - 38
     - 28
     - 18
     - 9
   * - 13
     - 73
     - 36
     - 29
     - 13
     - 7
   * - 14
     - 70
     - 35
     - 30
     - 9
     - 4
   * - 15
     - 67
     - 34
     - 31
     - 4
     - 2
   * - 16
     - 64
     - 32
     -
     -
     -

DST-VII
-------

With ``p = 2N + 1``, entry ``T[k][n]`` follows from ``a = (2k+1)*(n+1) mod 2p``. The entry is 0 where a is 0 or p. Otherwise the sign is + for a < p, and for a > p it is - and p is subtracted from a. The index is ``i = a`` where a is at most N, else ``i = p - a``, and the entry is ``sign * S[i]``. S[1] to S[N] is the list of the size and standard, which is also row 0 of the matrix.

.. list-table:: DST-VII magnitudes S[1] to S[N]
   :header-rows: 1

   * - N
     - standard
     - S
   * - 4
     - VVC
     - 29 55 74 84
   * - 4
     - AVS3
     - 15 27 37 42
   * - 8
     - VVC
     - 17 32 46 60 71 78 85 86
   * - 8
     - AVS3
     - 8 16 23 30 35 39 42 44
   * - 16
     - VVC
     - 8 17 25 33 40 48 55 62 68 73 77 81 85 87 88 88
   * - 16
     - AVS3
     - 4 8 13 17 20 24 28 31 34 36 39 41 42 43 44 45
   * - 32
     - VVC
     - 4 9 13 17 21 26 30 34 38 42 46 50 53 56 60 63 66 68 72 74 77 78 80 82 84 85 86 87 88 89 90 90
   * - 32
     - AVS3
     - 2 4 6 9 11 13 15 17 19 21 23 25 26 28 30 31 33 34 36 37 38 39 40 41 42 43 43 44 44 45 45 45

DCT-VIII
--------

Row k of DCT-VIII is row k of the DST-VII matrix of the same size and standard, reversed and negated for odd k:

``T8[k][n] = (-1)^k * T7[k][N-1-n]``

Both standards follow this relation exactly, so DCT-VIII has no list of its own.

Check rows
----------

Rows 0 and 1 of every matrix, as the rules build them:

.. list-table::
   :header-rows: 1

   * - standard
     - type
     - N
     - row
     - entries
   * - VVC
     - DCT-II
     - 4
     - 0
     - 64 64 64 64
   * - VVC
     - DCT-II
     - 4
     - 1
     - 83 36 -36 -83
   * - VVC
     - DCT-II
     - 8
     - 0
     - 64 64 64 64 64 64 64 64
   * - VVC
     - DCT-II
     - 8
     - 1
     - 89 75 50 18 -18 -50 -75 -89
   * - VVC
     - DCT-II
     - 16
     - 0
     - 64 64 64 64 64 64 64 64 64 64 64 64 64 64 64 64
   * - VVC
     - DCT-II
     - 16
     - 1
     - 90 87 80 70 57 43 25 9 -9 -25 -43 -57 -70 -80 -87 -90
   * - VVC
     - DCT-II
     - 32
     - 0
     - 64 64 64 64 64 64 64 64 64 64 64 64 64 64 64 64 64 64 64 64 64 64 64 64 64 64 64 64 64 64 64 64
   * - VVC
     - DCT-II
     - 32
     - 1
     - 90 90 88 85 82 78 73 67 61 54 46 38 31 22 13 4 -4 -13 -22 -31 -38 -46 -54 -61 -67 -73 -78 -82 -85 -88 -90 -90
   * - VVC
     - DST-VII
     - 4
     - 0
     - 29 55 74 84
   * - VVC
     - DST-VII
     - 4
     - 1
     - 74 74 0 -74
   * - VVC
     - DST-VII
     - 8
     - 0
     - 17 32 46 60 71 78 85 86
   * - VVC
     - DST-VII
     - 8
     - 1
     - 46 78 86 71 32 -17 -60 -85
   * - VVC
     - DST-VII
     - 16
     - 0
     - 8 17 25 33 40 48 55 62 68 73 77 81 85 87 88 88
   * - VVC
     - DST-VII
     - 16
     - 1
     - 25 48 68 81 88 88 81 68 48 25 0 -25 -48 -68 -81 -88
   * - VVC
     - DST-VII
     - 32
     - 0
     - 4 9 13 17 21 26 30 34 38 42 46 50 53 56 60 63 66 68 72 74 77 78 80 82 84 85 86 87 88 89 90 90
   * - VVC
     - DST-VII
     - 32
     - 1
     - 13 26 38 50 60 68 77 82 86 89 90 88 85 80 74 66 56 46 34 21 9 -4 -17 -30 -42 -53 -63 -72 -78 -84 -87 -90
   * - VVC
     - DCT-VIII
     - 4
     - 0
     - 84 74 55 29
   * - VVC
     - DCT-VIII
     - 4
     - 1
     - 74 0 -74 -74
   * - VVC
     - DCT-VIII
     - 8
     - 0
     - 86 85 78 71 60 46 32 17
   * - VVC
     - DCT-VIII
     - 8
     - 1
     - 85 60 17 -32 -71 -86 -78 -46
   * - VVC
     - DCT-VIII
     - 16
     - 0
     - 88 88 87 85 81 77 73 68 62 55 48 40 33 25 17 8
   * - VVC
     - DCT-VIII
     - 16
     - 1
     - 88 81 68 48 25 0 -25 -48 -68 -81 -88 -88 -81 -68 -48 -25
   * - VVC
     - DCT-VIII
     - 32
     - 0
     - 90 90 89 88 87 86 85 84 82 80 78 77 74 72 68 66 63 60 56 53 50 46 42 38 34 30 26 21 17 13 9 4
   * - VVC
     - DCT-VIII
     - 32
     - 1
     - 90 87 84 78 72 63 53 42 30 17 4 -9 -21 -34 -46 -56 -66 -74 -80 -85 -88 -90 -89 -86 -82 -77 -68 -60 -50 -38 -26 -13
   * - AVS3
     - DCT-II
     - 4
     - 0
     - 32 32 32 32
   * - AVS3
     - DCT-II
     - 4
     - 1
     - 42 17 -17 -42
   * - AVS3
     - DCT-II
     - 8
     - 0
     - 32 32 32 32 32 32 32 32
   * - AVS3
     - DCT-II
     - 8
     - 1
     - 44 38 25 9 -9 -25 -38 -44
   * - AVS3
     - DCT-II
     - 16
     - 0
     - 32 32 32 32 32 32 32 32 32 32 32 32 32 32 32 32
   * - AVS3
     - DCT-II
     - 16
     - 1
     - 45 43 40 35 29 21 13 4 -4 -13 -21 -29 -35 -40 -43 -45
   * - AVS3
     - DCT-II
     - 32
     - 0
     - 32 32 32 32 32 32 32 32 32 32 32 32 32 32 32 32 32 32 32 32 32 32 32 32 32 32 32 32 32 32 32 32
   * - AVS3
     - DCT-II
     - 32
     - 1
     - 45 45 44 43 41 39 36 34 30 27 23 19 15 11 7 2 -2 -7 -11 -15 -19 -23 -27 -30 -34 -36 -39 -41 -43 -44 -45 -45
   * - AVS3
     - DST-VII
     - 4
     - 0
     - 15 27 37 42
   * - AVS3
     - DST-VII
     - 4
     - 1
     - 37 37 0 -37
   * - AVS3
     - DST-VII
     - 8
     - 0
     - 8 16 23 30 35 39 42 44
   * - AVS3
     - DST-VII
     - 8
     - 1
     - 23 39 44 35 16 -8 -30 -42
   * - AVS3
     - DST-VII
     - 16
     - 0
     - 4 8 13 17 20 24 28 31 34 36 39 41 42 43 44 45
   * - AVS3
     - DST-VII
     - 16
     - 1
     - 13 24 34 41 44 44 41 34 24 13 0 -13 -24 -34 -41 -44
   * - AVS3
     - DST-VII
     - 32
     - 0
     - 2 4 6 9 11 13 15 17 19 21 23 25 26 28 30 31 33 34 36 37 38 39 40 41 42 43 43 44 44 45 45 45
   * - AVS3
     - DST-VII
     - 32
     - 1
     - 6 13 19 25 30 34 38 41 43 45 45 44 43 40 37 33 28 23 17 11 4 -2 -9 -15 -21 -26 -31 -36 -39 -42 -44 -45
   * - AVS3
     - DCT-VIII
     - 4
     - 0
     - 42 37 27 15
   * - AVS3
     - DCT-VIII
     - 4
     - 1
     - 37 0 -37 -37
   * - AVS3
     - DCT-VIII
     - 8
     - 0
     - 44 42 39 35 30 23 16 8
   * - AVS3
     - DCT-VIII
     - 8
     - 1
     - 42 30 8 -16 -35 -44 -39 -23
   * - AVS3
     - DCT-VIII
     - 16
     - 0
     - 45 44 43 42 41 39 36 34 31 28 24 20 17 13 8 4
   * - AVS3
     - DCT-VIII
     - 16
     - 1
     - 44 41 34 24 13 0 -13 -24 -34 -41 -44 -44 -41 -34 -24 -13
   * - AVS3
     - DCT-VIII
     - 32
     - 0
     - 45 45 45 44 44 43 43 42 41 40 39 38 37 36 34 33 31 30 28 26 25 23 21 19 17 15 13 11 9 6 4 2
   * - AVS3
     - DCT-VIII
     - 32
     - 1
     - 45 44 42 39 36 31 26 21 15 9 2 -4 -11 -17 -23 -28 -33 -37 -40 -43 -44 -45 -45 -43 -41 -38 -34 -30 -25 -19 -13 -6

Stage shifts
------------

The forward transform of a w x h region transforms the rows with the w-point matrix in pass 1 and the columns with the h-point matrix in pass 2. The inverse transform takes the columns with the h-point matrix in pass 1 and the rows with the w-point matrix in pass 2. Every pass adds ``1 << (shift - 1)`` to each sum, shifts it right arithmetically and clips it to 16 bits (-32768 to 32767). The project clips after every pass in both directions and in both standards. The AVS3 reference clips the output of the last inverse pass to the residual range (-1024 to 1023), and neither reference clips its forward passes, so results agree with the references wherever no value leaves those ranges.

The shifts follow each standard's reference with B the bit depth and L the log2 of the pass size (log2 w for rows, log2 h for columns).

.. list-table::
   :header-rows: 1

   * - standard
     - forward pass 1
     - forward pass 2
     - inverse pass 1
     - inverse pass 2
   * - VVC
     - L + B - 9
     - L + 6
     - 7
     - 20 - B
   * - AVS3
     - L + B - 10
     - L + 5
     - 5
     - 20 - B

The residual bit depth is 10, which gives these shifts:

.. list-table::
   :header-rows: 1

   * - standard
     - L
     - forward pass 1
     - forward pass 2
     - inverse pass 1
     - inverse pass 2
   * - VVC
     - 2, 3, 4, 5
     - 3, 4, 5, 6
     - 8, 9, 10, 11
     - 7
     - 10
   * - AVS3
     - 2, 3, 4, 5
     - 2, 3, 4, 5
     - 7, 8, 9, 10
     - 5
     - 10

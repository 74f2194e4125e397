Error correction
================

Every 256-bit word in the data banks is stored with a 21-bit check word that
holds two SEC-DED codes. The lower code is a (137,128) code over data bits
127:0. The upper code is a (138,129) code over data bits 255:128 and the
poison bit, so an upset of the poison bit is corrected like any other data
bit. The fill unit computes the check word of each beat (``tl1_ecc_enc``) and
every slice decodes the words of its lanes on the way out (``tl1_ecc_dec``,
twice per lane). Both codes use the same Hsiao matrix, with odd-weight columns
only.

Check word
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Contents
   * - 8:0
     - Check bits of the lower code
   * - 17:9
     - Check bits of the upper code
   * - 18
     - Poison, set when the fill beat had SLVERR or DECERR
   * - 20:19
     - Zero

In the numbering of the stored 277-bit word, data bits are 0 to 255 and check
word bits 0 to 20 are 256 to 276. At 2 ways the register-file macros keep only
check bits 18:0. Bits 20:19 carry no information at any size and are never
read.

Matrix
------

Each code has nine check bits, and its parity-check matrix is
H = [C | I], where I is the 9 x 9 identity of the check bits and column j of C
belongs to data bit j of the code. Bit r of a column is row r of the matrix.
Data columns are drawn from one list of 129 nine-bit values:

1. Columns 0 to 83 are the 84 values of weight 3, in ascending order
   (0x007, 0x00B, 0x00D, 0x00E, 0x013 and so on up to 0x1C0).
2. Columns 84 to 128 are values of weight 5, taken as whole orbits under a
   one-bit left rotation of the nine bits. The five orbits with the smallest
   members are used, and these members are m0 to m4 = 0x01F, 0x02F, 0x037,
   0x03B and 0x03D. Column 84 + 9k + n is mk rotated left by n places, so
   columns 84 to 86 are 0x01F, 0x03E and 0x07C, and column 128 is 0x11E.

The lower code uses columns 0 to 127 for data bits 0 to 127. The upper code
uses columns 0 to 128, for data bits 128 to 255 and then the poison bit. Whole
orbits give every row of the upper code 53 ones, and the lower code, which
leaves out column 128, has 52 or 53 in each row. The 45 weight-5 columns are
exactly the weight-5 values that contain three cyclically adjacent zeros.

Check bit r of a code is the XOR of the data bits whose columns have bit r
set. Neither code inverts a check bit, so an all-zero word with poison clear
has an all-zero check word. Two examples: a word of zeros with poison set has
the check word 0x63C00 (upper bits 0x11E and bit 18), and a word whose only
set bit is data bit 128 has 0x00E00.

Decoding
--------

The syndrome of a code is its nine stored check bits XOR the check bits
recomputed from the stored data. It is read as follows.

.. list-table::
   :header-rows: 1

   * - Syndrome
     - Meaning
     - Action
   * - Zero
     - No error
     - None
   * - Equal to the column of a data bit of this code
     - Single error in that data bit (the poison bit for column 128 of the
       upper code)
     - Invert the bit, report a corrected error
   * - A single set bit r
     - Single error in check bit r
     - Report a corrected error, data unchanged
   * - Any other value
     - Two errors (even weight), or three or more
     - Report an uncorrectable error

Each lane reports the two codes apart (``lane_corr`` bit 0 for the lower code
and bit 1 for the upper). ``lane_dbl`` is set when either code is
uncorrectable, and ``lane_err`` when either is uncorrectable or the corrected
poison bit is 1.

Timing in the slice
-------------------

The lane's stored word is registered at edge 5. In cycle 5 both syndromes are
computed, and edge 6 registers them beside the word as it was read. In cycle 6
each syndrome is decoded into the bit it names, that bit of the data or the
poison bit is inverted, and the error class is decoded. Edge 7 registers the
corrected data with the lane flags. The syndrome trees alone take most of
cycle 5, so the correction waits for cycle 6, which otherwise carries only the
wire to the lane outputs.

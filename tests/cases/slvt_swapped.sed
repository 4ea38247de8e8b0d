# Layout with its RVT scan flops and inverters swapped to SLVT

s/^\( *- [^ ]* \(SDFH\|INV\)x[0-9]*_ASAP7_75t\)_R /\1_SL /

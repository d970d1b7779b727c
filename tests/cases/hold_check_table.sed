s/~(held \& same_subband)/~held/

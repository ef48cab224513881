# rake_slice_l2: synthesis and layout of the derivative

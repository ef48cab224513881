# rake_slice_l2: design file, cases and bench runs of the derivative

+test=reset_ratio

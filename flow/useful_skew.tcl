error "useful skew is not written yet"

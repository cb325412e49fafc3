s/^library (mmcs_SS)/library (mmcs_FF)/

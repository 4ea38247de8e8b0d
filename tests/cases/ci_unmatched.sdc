# Bad case for the CI flow check: a constraint on a port that does not exist
set_false_path -from [get_ports desc_valid_missing]

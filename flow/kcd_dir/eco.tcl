# the directory takes no part in the eco

# slice targets

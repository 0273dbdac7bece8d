# top targets

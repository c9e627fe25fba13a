"""Reference model of the SSB engine and the generator of its test cases."""

"""Reference model of the Lubina-ROB proxy."""

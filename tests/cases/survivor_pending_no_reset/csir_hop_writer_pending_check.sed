# no reset at power-up, so pending starts at any value
/first_reset: assume/d

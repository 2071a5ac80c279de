# no reset at power-up, so the release pipeline starts with any contents
/first_reset: assume/d

# An attribute that the reader does not know, as a misspelt name would be.
/attribute BOUNDARY_LENGTH/i\  attribute BOUNDARY_LENGHT of sundial_chip : entity is 41;

# Gouveia-SAU reference model
